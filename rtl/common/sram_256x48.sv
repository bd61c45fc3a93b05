// Frame table SRAM, 256 x 48

module sram_256x48 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        read,
  input  logic        write,
  input  logic [7:0]  addr,
  input  logic [47:0] wdata,
  output logic [47:0] rdata,
  output logic        rvalid,
  input  logic        hold,
  input  logic        bist_en,
  input  logic        bist_read,
  input  logic        bist_write,
  input  logic [7:0]  bist_addr,
  input  logic [47:0] bist_wdata,
  output logic [47:0] bist_rdata
);

  logic        memory_enable;
  logic        bist_memory_enable;
  logic        read_pending;
  logic [47:0] dout;

  // Enable the macro only in a cycle with an access
  assign memory_enable = (read | write) & ~hold & ~bist_en;
  assign bist_memory_enable = bist_read | bist_write;

  RM_IHPSG13_1P_256x48_c2_bm_bist u_macro (
    .A_CLK(clk),
    .A_MEN(memory_enable),
    .A_WEN(write),
    .A_REN(read),
    .A_ADDR(addr),
    .A_DIN(wdata),
    .A_DLY(1'b1),
    .A_DOUT(dout),
    .A_BM({48{1'b1}}),
    .A_BIST_CLK(clk),
    .A_BIST_EN(bist_en),
    .A_BIST_MEN(bist_memory_enable),
    .A_BIST_WEN(bist_write),
    .A_BIST_REN(bist_read),
    .A_BIST_ADDR(bist_addr),
    .A_BIST_DIN(bist_wdata),
    .A_BIST_BM({48{1'b1}})
  );

  assign bist_rdata = dout;

  // Register read data with no logic ahead of it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      rvalid <= 1'b0;
    end else begin
      read_pending <= read & memory_enable;
      rvalid <= read_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      rdata <= dout;
    end
  end

  // Check the access rules of the macro
  assert property (@(posedge clk) disable iff (!rst_n) memory_enable |-> (read || write));
  assert property (@(posedge clk) disable iff (!rst_n) !(read && write));
  assert property (@(posedge clk) disable iff (!rst_n) !(bist_read && bist_write));

  // Check the A_BIST_EN rule in reset too, because the macro applies it whatever the reset does
  assert property (@(posedge clk)
    (bist_en != $past(bist_en)) |-> !memory_enable && !bist_memory_enable
                                    && !$past(memory_enable) && !$past(bist_memory_enable));

endmodule
