// Sefton-ERG testbench package

package erg_tb_pkg;

  // Packet opcodes and status headers
  localparam logic [7:0] OP_WRITE = 8'h01;
  localparam logic [7:0] OP_READ = 8'h02;
  localparam logic [7:0] STS_READ = 8'h82;
  localparam logic [7:0] STS_ERROR = 8'hE0;
  localparam logic [7:0] STS_LOCK = 8'h90;
  localparam logic [31:0] ABORT_WORD = 32'hEF00_0000;

  // Rising edges of host_clk after core_rst_n falls at which the host side may still transfer words
  localparam int CORE_RESET_SETTLE = 4;

  // Error codes
  localparam logic [7:0] ERR_OPCODE = 8'h01;
  localparam logic [7:0] ERR_LENGTH = 8'h02;
  localparam logic [7:0] ERR_BIST = 8'h03;
  localparam logic [7:0] ERR_UNMAPPED = 8'h04;

  // Top registers
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_CONTROL = 16'h0001;
  localparam logic [15:0] REG_CODE_LEN = 16'h0002;
  localparam logic [15:0] REG_CHIP_STEP = 16'h0003;
  localparam logic [15:0] REG_CAR_STEP = 16'h0004;
  localparam logic [15:0] REG_DET_THRESHOLD = 16'h0005;
  localparam logic [15:0] REG_CHECK_THRESHOLD = 16'h0006;
  localparam logic [15:0] REG_LOCK_THRESHOLD = 16'h0007;
  localparam logic [15:0] REG_LOOP_GAINS = 16'h0008;
  localparam logic [15:0] REG_PULLIN_DUMPS = 16'h0009;
  localparam logic [15:0] REG_LOSS_DUMPS = 16'h000A;
  localparam logic [15:0] REG_FRAME_STEPS = 16'h000B;
  localparam logic [15:0] REG_STEP_PERIODS = 16'h000C;
  localparam logic [15:0] REG_STATE = 16'h0010;
  localparam logic [15:0] REG_PERIODS = 16'h0011;
  localparam logic [15:0] REG_DET_LEVEL = 16'h0012;
  localparam logic [15:0] REG_PROMPT = 16'h0013;
  localparam logic [15:0] REG_MISMATCHES = 16'h0014;

  localparam logic [31:0] ID_VALUE = 32'h5EF7_E001;
  localparam int TOP_RW_FIRST = 1;
  localparam int TOP_RW_LAST = 12;

  // Readable bits and reset values of the top registers 0x00 to 0x0C
  localparam logic [31:0] TOP_MASK [0:12] = '{
    32'hFFFF_FFFF, 32'h0000_0001, 32'h0000_FFFF, 32'h00FF_FFFF, 32'h00FF_FFFF, 32'h00FF_FFFF,
    32'h0000_FFFF, 32'h00FF_FFFF, 32'h0000_FFFF, 32'h0000_00FF, 32'h0000_00FF, 32'h0000_007F,
    32'h0000_00FF};
  localparam logic [31:0] TOP_RESET [0:12] = '{
    ID_VALUE, 32'd0, 32'd1023, 32'h0080_0000, 32'd0, 32'h0004_0000,
    32'd16, 32'h0002_0000, 32'h0000_C0A5, 32'd8, 32'd4, 32'd1,
    32'd1};

  // State codes and STATE fields
  localparam logic [2:0] ST_IDLE = 3'd0;
  localparam logic [2:0] ST_PULLIN = 3'd2;
  localparam logic [2:0] ST_CAPTURE = 3'd3;
  localparam logic [2:0] ST_CHECK = 3'd4;
  localparam logic [2:0] ST_COMMIT = 3'd5;
  localparam logic [2:0] ST_LOCKED = 3'd6;
  localparam int STATE_LOCKED_BIT = 8;
  localparam int STATE_SIGNAL_BIT = 9;
  localparam int STATE_BIST_BIT = 10;

  // Partition registers
  localparam int PARTITIONS = 4;
  localparam int TARGETS = 2;
  localparam logic [15:0] PART_BASE = 16'h1000;
  localparam logic [7:0] PREG_PART_ID = 8'h00;
  localparam logic [7:0] PREG_TARGET_ENABLE = 8'h01;
  localparam logic [7:0] PREG_FT_ADDR = 8'h02;
  localparam logic [7:0] PREG_FT_LOW = 8'h03;
  localparam logic [7:0] PREG_FT_HIGH = 8'h04;
  localparam logic [7:0] PREG_PART_STATUS = 8'h05;
  localparam logic [31:0] PART_ID_VALUE = {16'h0000, 8'(TARGETS), 8'h01};
  localparam logic [31:0] TARGET_ENABLE_MASK = (32'd1 << TARGETS) - 32'd1;

  // TAP instructions
  localparam logic [3:0] IR_IDCODE = 4'h1;
  localparam logic [3:0] IR_MBIST_RUN = 4'h8;
  localparam logic [3:0] IR_MBIST_STATUS = 4'h9;
  localparam logic [3:0] IR_WRAPPER = 4'hA;
  localparam logic [3:0] IR_BYPASS = 4'hF;
  localparam logic [3:0] IR_CAPTURE = 4'b0001;
  localparam logic [31:0] IDCODE_VALUE = 32'h05EF_7001;

  // Status packets as the monitor collects them
  typedef struct packed {
    logic [31:0] header;
    logic [31:0] value;
    logic [63:0] cycle;
  } packet_t;

  // Patterns of sts_tready
  localparam int READY_ALWAYS = 0;
  localparam int READY_STALLS = 1;
  localparam int READY_HOLD = 2;
  localparam int READY_AFTER_ONE = 3;

  // SRAMs in the order of the MBIST_STATUS fail bits
  localparam int SRAMS = 11;
  localparam int SRAM_MASTER = 2;

  // Stuck bit that the SRAM models apply, named by the memory's MBIST_STATUS fail bit (-1 for none)
  int fault_status_bit = -1;
  int fault_address = 0;
  int fault_bit = 0;
  logic fault_value = 1'b0;
  int sram_models = 0;

  // Functional reads and writes of each SRAM, counted by its model in the same order
  longint sram_reads [SRAMS] = '{default: 0};
  longint sram_writes [SRAMS] = '{default: 0};

  // BIST port accesses of each SRAM, and whether the models hold the enable rule around A_BIST_EN yet
  longint sram_bist_accesses [SRAMS] = '{default: 0};
  bit sram_rule_checks = 1'b0;

  // Functional clock edges at each SRAM, and whether the bench holds the core reset now
  longint sram_clock_edges [SRAMS] = '{default: 0};
  bit core_reset_held = 1'b0;

  // Stop at the first failure; the flag keeps a pass line from following it in the same time step
  bit failed = 1'b0;

  function automatic void stop_with_failure(string message);
    if (!failed) $display("BENCH FAIL: %s", message);
    failed = 1'b1;
    $finish;
  endfunction

  function automatic logic [15:0] part_addr(int partition, logic [7:0] register);
    return PART_BASE + 16'(partition * 256) + 16'(register);
  endfunction

  function automatic logic [31:0] header(logic [7:0] opcode, logic [15:0] address);
    return {opcode, 8'h00, address};
  endfunction

  // Step a 32-bit Galois LFSR, so that every pattern repeats from run to run
  function automatic logic [31:0] lfsr_next(logic [31:0] value);
    return {1'b0, value[31:1]} ^ (value[0] ? 32'hA300_0001 : 32'h0);
  endfunction

endpackage
