// SRAM macro models with a stuck bit

// Behaviour of the single-port macros with their BIST port. A write with the read enable also set passes the
// written word to the output, as the kit's model does, so a stuck cell shows only on a plain read.
module erg_sram_array #(
  parameter int ADDR_W = 9,
  parameter int DATA_W = 64
) (
  input  logic              A_CLK,
  input  logic              A_MEN,
  input  logic              A_WEN,
  input  logic              A_REN,
  input  logic [ADDR_W-1:0] A_ADDR,
  input  logic [DATA_W-1:0] A_DIN,
  input  logic              A_DLY,
  output logic [DATA_W-1:0] A_DOUT,
  input  logic [DATA_W-1:0] A_BM,
  input  logic              A_BIST_CLK,
  input  logic              A_BIST_EN,
  input  logic              A_BIST_MEN,
  input  logic              A_BIST_WEN,
  input  logic              A_BIST_REN,
  input  logic [ADDR_W-1:0] A_BIST_ADDR,
  input  logic [DATA_W-1:0] A_BIST_DIN,
  input  logic [DATA_W-1:0] A_BIST_BM
);

  logic [DATA_W-1:0] memory [2**ADDR_W];
  logic [DATA_W-1:0] read_data;
  logic [ADDR_W-1:0] address;
  logic [DATA_W-1:0] data_in;
  logic [DATA_W-1:0] mask;
  logic [DATA_W-1:0] written;
  logic              enable;
  logic              write;
  logic              read;
  logic              clock;
  int                status_bit = -1;

  // Find the MBIST_STATUS fail bit of this memory from its place in the design
  function automatic bit holds(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) return 1'b1;
    end
    return 1'b0;
  endfunction

  initial begin
    string place;
    place = $sformatf("%m");
    for (int p = 0; p < 4; p++) begin
      if (holds(place, $sformatf("u_part%0d", p))) status_bit = (DATA_W == 48) ? 2 * p + 4 : 2 * p + 3;
    end
    if (status_bit < 0) status_bit = (DATA_W == 64) ? 2 : (holds(place, "capture_b") ? 1 : 0);
    erg_tb_pkg::sram_models++;
  end

  // Apply the stuck bit that the bench has set for this memory
  function automatic logic [DATA_W-1:0] faulted(logic [DATA_W-1:0] word, logic [ADDR_W-1:0] at);
    if (erg_tb_pkg::fault_status_bit == status_bit && erg_tb_pkg::fault_address == int'(at)
        && erg_tb_pkg::fault_bit < DATA_W) begin
      word[erg_tb_pkg::fault_bit] = erg_tb_pkg::fault_value;
    end
    return word;
  endfunction

  // Select the functional or the BIST port
  assign clock = A_BIST_EN ? A_BIST_CLK : A_CLK;
  assign enable = A_BIST_EN ? A_BIST_MEN : A_MEN;
  assign write = A_BIST_EN ? A_BIST_WEN : A_WEN;
  assign read = A_BIST_EN ? A_BIST_REN : A_REN;
  assign address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  assign data_in = A_BIST_EN ? A_BIST_DIN : A_DIN;
  assign mask = A_BIST_EN ? A_BIST_BM : A_BM;
  assign written = (memory[address] & ~mask) | (data_in & mask);

  // Count the functional accesses
  always @(posedge A_CLK) begin
    if (!A_BIST_EN && A_MEN && status_bit >= 0) begin
      if (A_WEN) erg_tb_pkg::sram_writes[status_bit]++;
      else if (A_REN) erg_tb_pkg::sram_reads[status_bit]++;
    end
  end

  // Count the functional clock edges, and expect none while the core reset holds every clock gate closed
  always @(posedge A_CLK) begin
    if (status_bit >= 0) erg_tb_pkg::sram_clock_edges[status_bit]++;
    if (erg_tb_pkg::sram_rule_checks && erg_tb_pkg::core_reset_held && status_bit >= 0)
      erg_tb_pkg::stop_with_failure($sformatf("%m: functional clock edge at SRAM %0d during a core reset", status_bit));
  end

  // Count the BIST accesses
  always @(posedge A_BIST_CLK) begin
    if (A_BIST_EN && A_BIST_MEN && status_bit >= 0) erg_tb_pkg::sram_bist_accesses[status_bit]++;
  end

  // Hold both enables low at the clock edges on either side of a change of A_BIST_EN. A change between two
  // edges, such as an asynchronous reset makes, is noted when it happens, so that a pulse is not missed.
  logic bist_en_at_edge = 1'b0;
  logic enabled_at_edge = 1'b0;
  logic bist_en_moved = 1'b0;
  logic enabled_now;

  assign enabled_now = (A_MEN !== 1'b0) || (A_BIST_MEN !== 1'b0);

  always @(A_BIST_EN) begin
    if (erg_tb_pkg::sram_rule_checks) bist_en_moved = 1'b1;
  end

  always @(posedge A_CLK) begin
    if (erg_tb_pkg::sram_rule_checks && (bist_en_moved || A_BIST_EN !== bist_en_at_edge)
        && (enabled_at_edge || enabled_now)) begin
      erg_tb_pkg::stop_with_failure($sformatf("%m: A_BIST_EN changed (%b at the edge before, %b now) with A_MEN or A_BIST_MEN high at the edge %s",
                                              bist_en_at_edge, A_BIST_EN, enabled_at_edge ? "before" : "after"));
    end
    bist_en_at_edge = A_BIST_EN;
    enabled_at_edge = enabled_now;
    bist_en_moved = 1'b0;
  end

  // Write and read, through the stuck bit
  always @(posedge clock) begin
    if (enable && write) begin
      memory[address] <= faulted(written, address);
      if (read) read_data <= written;
    end else if (enable && read) begin
      read_data <= faulted(memory[address], address);
    end
  end

  assign A_DOUT = read_data;

endmodule

module RM_IHPSG13_1P_512x32_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [8:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [8:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM
);
  erg_sram_array #(.ADDR_W(9), .DATA_W(32)) u_array (.*);
endmodule

module RM_IHPSG13_1P_512x64_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [8:0]  A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic        A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [8:0]  A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);
  erg_sram_array #(.ADDR_W(9), .DATA_W(64)) u_array (.*);
endmodule

module RM_IHPSG13_1P_256x48_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [47:0] A_DIN,
  input  logic        A_DLY,
  output logic [47:0] A_DOUT,
  input  logic [47:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [47:0] A_BIST_DIN,
  input  logic [47:0] A_BIST_BM
);
  erg_sram_array #(.ADDR_W(8), .DATA_W(48)) u_array (.*);
endmodule
