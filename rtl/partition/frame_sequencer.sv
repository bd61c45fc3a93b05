// Frame table and step sequencer

module frame_sequencer #(
  parameter int TARGETS = 3
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     clock_on,
  input  logic                     fetch,
  input  logic                     apply,
  input  logic [5:0]               step,
  input  logic                     write_pending,
  input  logic [7:0]               write_address,
  input  logic [47:0]              write_data,
  output logic                     write_done,
  output logic [TARGETS-1:0]       shadow_valid,
  output logic [TARGETS-1:0][47:0] shadow_entry,
  output logic                     busy,
  input  logic                     hold,
  input  logic                     bist_en,
  input  logic                     bist_read,
  input  logic                     bist_write,
  input  logic [7:0]               bist_addr,
  input  logic [47:0]              bist_wdata,
  output logic [47:0]              bist_rdata
);

  logic        reading;
  logic [1:0]  slot;
  logic [5:0]  table_step;
  logic        issue_read;
  logic        issue_write;
  logic        read_valid;
  logic [47:0] read_data;
  logic        slot_reading;
  logic        slot_returning;
  logic [1:0]  reading_slot;
  logic [1:0]  returning_slot;

  // Read the entries of every slot for the fetched step, one a cycle
  assign issue_read = reading && !hold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading <= 1'b0;
      slot <= '0;
    end else if (fetch) begin
      reading <= 1'b1;
      slot <= '0;
    end else if (issue_read) begin
      slot <= slot + 2'd1;
      if (slot == 2'(TARGETS - 1)) begin
        reading <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fetch) begin
      table_step <= step;
    end
  end

  // Write the host entry in a cycle the sequencer leaves free
  assign issue_write = write_pending && !issue_read && !hold;
  assign write_done = issue_write && clock_on;

  sram_256x48 u_frame_table (
    .clk        (clk),
    .rst_n      (rst_n),
    .read       (issue_read),
    .write      (issue_write),
    .addr       (issue_read ? {table_step, slot} : write_address),
    .wdata      (write_data),
    .rdata      (read_data),
    .rvalid     (read_valid),
    .hold       (hold),
    .bist_en    (bist_en),
    .bist_read  (bist_read),
    .bist_write (bist_write),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata),
    .bist_rdata (bist_rdata)
  );

  // Load each returned entry into its shadow register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_reading <= 1'b0;
      slot_returning <= 1'b0;
    end else begin
      slot_reading <= issue_read;
      slot_returning <= slot_reading;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_read) begin
      reading_slot <= slot;
    end
    if (slot_reading) begin
      returning_slot <= reading_slot;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_valid <= '0;
    end else if (fetch) begin
      shadow_valid <= '0;
    end else if (read_valid) begin
      shadow_valid[returning_slot] <= 1'b1;
    end
  end

  for (genvar k = 0; k < TARGETS; k++) begin : g_shadow
    always_ff @(posedge clk) begin
      if (read_valid && (returning_slot == 2'(k))) begin
        shadow_entry[k] <= read_data;
      end
    end
  end

  assign busy = reading || slot_reading || slot_returning;

  // Check that every step was fetched before it is applied
  assert property (@(posedge clk) disable iff (!rst_n) apply |-> &shadow_valid);
  assert property (@(posedge clk) disable iff (!rst_n) read_valid == slot_returning);

endmodule
