// Host side of the configuration and status streams

module host_interface (
  input  logic        host_clk,
  input  logic        host_rst_n,
  input  logic        hold,
  input  logic        cfg_tvalid,
  output logic        cfg_tready,
  input  logic [31:0] cfg_tdata,
  input  logic        cfg_tlast,
  output logic        sts_tvalid,
  input  logic        sts_tready,
  output logic [31:0] sts_tdata,
  output logic        sts_tlast,
  output logic        config_write,
  output logic [32:0] config_data,
  input  logic [2:0]  config_used,
  output logic        status_read,
  input  logic [32:0] status_data,
  input  logic        status_empty
);

  localparam logic [31:0] ABORT_WORD = 32'hEF00_0000;

  logic        in_valid;
  logic        in_taken;
  logic [31:0] in_data;
  logic        in_last;
  logic        accepted;
  logic [3:0]  committed;
  logic        packet_open;
  logic        open_next;
  logic        discard;
  logic        load;
  logic        taken;
  logic        status_open;
  logic        status_open_next;
  logic        abort_pending;

  // Register the configuration pins, keeping a word taken just before a core reset so that it still opens a packet
  always_ff @(posedge host_clk or negedge host_rst_n) begin
    if (!host_rst_n) begin
      in_valid <= 1'b0;
      in_taken <= 1'b0;
    end else begin
      in_valid <= cfg_tvalid;
      in_taken <= cfg_tready;
    end
  end

  // Load the word on cfg_tready, a register, so that synthesis can gate these bits. Only a word with both
  // cfg_tvalid and cfg_tready is used, and that word was loaded by the same cfg_tready.
  always_ff @(posedge host_clk) begin
    if (cfg_tready) begin
      in_data <= cfg_tdata;
      in_last <= cfg_tlast;
    end
  end

  assign accepted = in_valid & in_taken;
  assign config_write = accepted & ~discard;
  assign config_data = {in_last, in_data};

  // Offer a slot only if the word in flight and the next one both fit, because the pins are registered
  assign committed = {1'b0, config_used} + {3'd0, config_write} + {3'd0, cfg_tready};

  always_ff @(posedge host_clk or negedge host_rst_n) begin
    if (!host_rst_n) begin
      cfg_tready <= 1'b0;
    end else begin
      cfg_tready <= !hold && (committed <= 4'd3);
    end
  end

  // Drop the rest of a packet whose head a core reset cleared
  assign open_next = accepted ? ~in_last : packet_open;

  always_ff @(posedge host_clk or negedge host_rst_n) begin
    if (!host_rst_n) begin
      packet_open <= 1'b0;
      discard <= 1'b0;
    end else begin
      packet_open <= open_next;
      if (hold) begin
        discard <= open_next;
      end else if (accepted && in_last) begin
        discard <= 1'b0;
      end
    end
  end

  // Drive the status pins from registers
  assign load = ~sts_tvalid | sts_tready;
  assign taken = sts_tvalid & sts_tready;
  assign status_read = load & ~hold & ~abort_pending & ~status_empty;

  always_ff @(posedge host_clk or negedge host_rst_n) begin
    if (!host_rst_n) begin
      sts_tvalid <= 1'b0;
      sts_tdata <= 32'd0;
      sts_tlast <= 1'b0;
    end else if (hold) begin
      sts_tvalid <= 1'b0;
      sts_tdata <= 32'd0;
      sts_tlast <= 1'b0;
    end else if (load) begin
      sts_tvalid <= abort_pending | ~status_empty;
      if (abort_pending) begin
        sts_tdata <= ABORT_WORD;
        sts_tlast <= 1'b1;
      end else if (!status_empty) begin
        sts_tdata <= status_data[31:0];
        sts_tlast <= status_data[32];
      end
    end
  end

  // Close a status packet that a core reset cut with the abort word
  assign status_open_next = taken ? ~sts_tlast : status_open;

  always_ff @(posedge host_clk or negedge host_rst_n) begin
    if (!host_rst_n) begin
      status_open <= 1'b0;
      abort_pending <= 1'b0;
    end else begin
      status_open <= status_open_next;
      if (hold && status_open_next) begin
        abort_pending <= 1'b1;
      end else if (load && !hold) begin
        abort_pending <= 1'b0;
      end
    end
  end

endmodule
