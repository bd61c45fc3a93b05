// March C- engine for one SRAM

module mbist_engine #(
  parameter int ADDR_W = 9,
  parameter int DATA_W = 64
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              run,          // from mbist_control; a rising edge restarts the test
  output logic              bist_read,
  output logic              bist_write,
  output logic [ADDR_W-1:0] bist_addr,
  output logic [DATA_W-1:0] bist_wdata,
  input  logic [DATA_W-1:0] bist_rdata,
  output logic              done,         // held with fail until the next run
  output logic              fail
);

  localparam logic [ADDR_W-1:0] LAST_ADDRESS = '1;

  logic              started;
  logic              active;
  logic [2:0]        element;
  logic              second_op;
  logic [ADDR_W-1:0] address;
  logic              two_ops;
  logic              descending;
  logic              op_read;
  logic              data_value;
  logic              address_done;
  logic              last_address;
  logic              check;
  logic              check_value;
  logic              compare;
  logic              compare_value;
  logic [DATA_W-1:0] read_data;

  // Decode the elements: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0
  assign two_ops = (element != 3'd0) && (element != 3'd5);
  assign descending = (element == 3'd3) || (element == 3'd4);
  assign op_read = (element != 3'd0) && !second_op;
  assign data_value = op_read ? (element == 3'd2) || (element == 3'd4) : (element == 3'd1) || (element == 3'd3);
  assign address_done = !two_ops || second_op;
  assign last_address = descending ? (address == '0) : (address == LAST_ADDRESS);

  assign bist_read = active & op_read;
  assign bist_write = active & ~op_read;
  assign bist_addr = address;
  assign bist_wdata = {DATA_W{data_value}};

  // Step through the elements, one operation a cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started <= 1'b0;
      active <= 1'b0;
      element <= 3'd0;
      second_op <= 1'b0;
      address <= '0;
    end else if (!run) begin
      if (started) begin
        started <= 1'b0;
        active <= 1'b0;
      end
    end else if (!started) begin
      started <= 1'b1;
      active <= 1'b1;
      element <= 3'd0;
      second_op <= 1'b0;
      address <= '0;
    end else if (active) begin
      if (!address_done) begin
        second_op <= 1'b1;
      end else if (!last_address) begin
        second_op <= 1'b0;
        address <= descending ? address - 1'b1 : address + 1'b1;
      end else if (element == 3'd5) begin
        second_op <= 1'b0;
        active <= 1'b0;
      end else begin
        second_op <= 1'b0;
        element <= element + 3'd1;
        address <= (element == 3'd2) || (element == 3'd3) ? LAST_ADDRESS : '0;
      end
    end
  end

  // Register the read data, then compare it with the written background
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check <= 1'b0;
      compare <= 1'b0;
    end else begin
      check <= bist_read;
      compare <= check;
    end
  end

  always_ff @(posedge clk) begin
    if (bist_read) begin
      check_value <= data_value;
    end
  end

  always_ff @(posedge clk) begin
    if (check) begin
      read_data <= bist_rdata;
      compare_value <= check_value;
    end
  end

  // Report when the last comparison is over
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
      fail <= 1'b0;
    end else if (run && !started) begin
      done <= 1'b0;
      fail <= 1'b0;
    end else begin
      if (compare && (read_data != {DATA_W{compare_value}})) begin
        fail <= 1'b1;
      end
      if (started && !active && !check && !compare) begin
        done <= 1'b1;
      end
    end
  end

endmodule
