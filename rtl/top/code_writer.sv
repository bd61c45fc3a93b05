// Code writer

module code_writer (
  input  logic        clk,
  input  logic        master_clk,
  input  logic        rst_n,

  input  logic [2:0]  state,
  input  logic [15:0] code_length,
  input  logic [15:0] check_threshold,
  input  logic [1:0]  dec_valid,
  input  logic [1:0]  dec_bit,
  input  logic [14:0] dec_index0,
  input  logic [14:0] dec_index1,
  input  logic        period_start,
  output logic        capture_done,
  output logic        check_done,
  output logic        check_pass,
  output logic [15:0] mismatches,
  output logic        commit_done,

  output logic        code_valid,
  output logic        code_first,
  output logic [15:0] code_data,

  input  logic        rep_read,
  input  logic [8:0]  rep_addr,
  output logic [63:0] rep_data,
  output logic        rep_rvalid,

  input  logic        bist_hold,
  input  logic        capture_a_bist_en,
  input  logic        capture_a_bist_read,
  input  logic        capture_a_bist_write,
  input  logic [8:0]  capture_a_bist_addr,
  input  logic [31:0] capture_a_bist_wdata,
  output logic [31:0] capture_a_bist_rdata,
  input  logic        capture_b_bist_en,
  input  logic        capture_b_bist_read,
  input  logic        capture_b_bist_write,
  input  logic [8:0]  capture_b_bist_addr,
  input  logic [31:0] capture_b_bist_wdata,
  output logic [31:0] capture_b_bist_rdata,
  input  logic        master_bist_en,
  input  logic        master_bist_read,
  input  logic        master_bist_write,
  input  logic [8:0]  master_bist_addr,
  input  logic [63:0] master_bist_wdata,
  output logic [63:0] master_bist_rdata
);

  logic        acquiring;
  logic        check_read;
  logic        check_write;
  logic [9:0]  check_addr;
  logic [31:0] check_wdata;
  logic        commit_read;
  logic [9:0]  commit_addr;
  logic [31:0] buffer_rdata;
  logic        master_write;
  logic [8:0]  master_write_addr;
  logic [63:0] master_wdata;

  assign acquiring = (state == 3'd3) | (state == 3'd4) | (state == 3'd5);

  // Register the last chip index
  // The code length comes from the far corner of the die, so its decrement gets a register of its
  // own. It follows the register outside acquisition and holds still through it.
  logic [14:0] last_chip;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_chip <= 15'd0;
    end else if (!acquiring) begin
      last_chip <= code_length[14:0] - 15'd1;
    end
  end

  // Capture and check periods
  capture_check u_capture_check (
    .clk             (clk),
    .rst_n           (rst_n),
    .state           (state),
    .last_chip       (last_chip),
    .check_threshold (check_threshold),
    .dec_valid       (dec_valid),
    .dec_bit         (dec_bit),
    .dec_index0      (dec_index0),
    .dec_index1      (dec_index1),
    .period_start    (period_start),
    .buffer_read     (check_read),
    .buffer_write    (check_write),
    .buffer_addr     (check_addr),
    .buffer_wdata    (check_wdata),
    .buffer_rdata    (buffer_rdata),
    .capture_done    (capture_done),
    .check_done      (check_done),
    .check_pass      (check_pass),
    .mismatches      (mismatches)
  );

  // Commit and broadcast
  commit_broadcast u_commit_broadcast (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (check_done & check_pass),
    .abort        (~acquiring),
    .last_chip    (last_chip),
    .buffer_read  (commit_read),
    .buffer_addr  (commit_addr),
    .buffer_rdata (buffer_rdata),
    .master_write (master_write),
    .master_addr  (master_write_addr),
    .master_wdata (master_wdata),
    .code_valid   (code_valid),
    .code_first   (code_first),
    .code_data    (code_data),
    .commit_done  (commit_done)
  );

  // Share the capture buffers
  // Capture and check accesses end before the commit starts, so the two requesters never meet.
  logic        buffer_read;
  logic [8:0]  buffer_addr;
  logic        buffer_select;
  logic [31:0] capture_a_rdata;
  logic [31:0] capture_b_rdata;
  logic        capture_a_rvalid;
  logic        capture_b_rvalid;

  assign buffer_read = check_read | commit_read;
  assign buffer_addr = commit_read ? commit_addr[8:0] : check_addr[8:0];
  assign buffer_select = commit_read ? commit_addr[9] : check_addr[9];

  sram_512x32 u_capture_a (
    .clk        (clk),
    .rst_n      (rst_n),
    .read       (buffer_read & ~buffer_select),
    .write      (check_write & ~check_addr[9]),
    .addr       (buffer_addr),
    .wdata      (check_wdata),
    .rdata      (capture_a_rdata),
    .rvalid     (capture_a_rvalid),
    .hold       (bist_hold),
    .bist_en    (capture_a_bist_en),
    .bist_read  (capture_a_bist_read),
    .bist_write (capture_a_bist_write),
    .bist_addr  (capture_a_bist_addr),
    .bist_wdata (capture_a_bist_wdata),
    .bist_rdata (capture_a_bist_rdata)
  );

  sram_512x32 u_capture_b (
    .clk        (clk),
    .rst_n      (rst_n),
    .read       (buffer_read & buffer_select),
    .write      (check_write & check_addr[9]),
    .addr       (buffer_addr),
    .wdata      (check_wdata),
    .rdata      (capture_b_rdata),
    .rvalid     (capture_b_rvalid),
    .hold       (bist_hold),
    .bist_en    (capture_b_bist_en),
    .bist_read  (capture_b_bist_read),
    .bist_write (capture_b_bist_write),
    .bist_addr  (capture_b_bist_addr),
    .bist_wdata (capture_b_bist_wdata),
    .bist_rdata (capture_b_bist_rdata)
  );

  assign buffer_rdata = capture_b_rvalid ? capture_b_rdata : capture_a_rdata;

  // Serve the master store
  // Replica reads come only in lock and commit writes only before it. A write wins regardless. The store is on
  // the track clock, which runs in lock, where this unit's own clock stops.
  sram_512x64 u_master_code (
    .clk        (master_clk),
    .rst_n      (rst_n),
    .read       (rep_read & ~master_write),
    .write      (master_write),
    .addr       (master_write ? master_write_addr : rep_addr),
    .wdata      (master_wdata),
    .rdata      (rep_data),
    .rvalid     (rep_rvalid),
    .hold       (bist_hold),
    .bist_en    (master_bist_en),
    .bist_read  (master_bist_read),
    .bist_write (master_bist_write),
    .bist_addr  (master_bist_addr),
    .bist_wdata (master_bist_wdata),
    .bist_rdata (master_bist_rdata)
  );

  // Check the requesters
  assert property (@(posedge clk) disable iff (!rst_n) !(check_read && commit_read))
    else $error("code_writer: check and commit read the capture buffers together");
  assert property (@(posedge clk) disable iff (!rst_n) !(check_write && commit_read))
    else $error("code_writer: capture write during commit");
  assert property (@(posedge master_clk) disable iff (!rst_n) !(rep_read && master_write))
    else $error("code_writer: replica read during a commit write");

endmodule
