// Memory BIST testbench of the netlists

module erg_bist_tb;
  import erg_tb_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real CORE_PERIOD_NS = 8.695;
  localparam real BIST_TIMEOUT_NS = 500000.0;
  localparam real DEADLINE_NS = 10.0e6;
  localparam int MARCH_OPERATIONS = 10;

  // Words of each SRAM in the order of the MBIST_STATUS fail bits
  localparam int WORDS [SRAMS] = '{512, 512, 512, 512, 256, 512, 256, 512, 256, 512, 256};

  logic core_clk = 1'b0;
  logic host_clk = 1'b0;
  logic tck = 1'b0;
  logic core_rst_n = 1'b1;
  logic host_rst_n = 1'b1;
  logic trst_n = 1'b1;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [19:0] scan_in = 20'd0;
  logic [19:0] scan_out;
  logic adc_valid = 1'b0;
  logic [11:0] adc_i0 = 12'd0;
  logic [11:0] adc_q0 = 12'd0;
  logic [11:0] adc_i1 = 12'd0;
  logic [11:0] adc_q1 = 12'd0;
  logic dac_valid;
  logic [13:0] dac_i0;
  logic [13:0] dac_q0;
  logic [13:0] dac_i1;
  logic [13:0] dac_q1;
  logic cfg_tvalid = 1'b0;
  logic cfg_tready;
  logic [31:0] cfg_tdata = 32'd0;
  logic cfg_tlast = 1'b0;
  logic sts_tvalid;
  logic sts_tready = 1'b1;
  logic [31:0] sts_tdata;
  logic sts_tlast;
  logic tms;
  logic tdi;
  logic tdo;

  sefton_erg dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .host_clk   (host_clk),
    .host_rst_n (host_rst_n),
    .adc_valid  (adc_valid),
    .adc_i0     (adc_i0),
    .adc_q0     (adc_q0),
    .adc_i1     (adc_i1),
    .adc_q1     (adc_q1),
    .dac_valid  (dac_valid),
    .dac_i0     (dac_i0),
    .dac_q0     (dac_q0),
    .dac_i1     (dac_i1),
    .dac_q1     (dac_q1),
    .cfg_tvalid (cfg_tvalid),
    .cfg_tready (cfg_tready),
    .cfg_tdata  (cfg_tdata),
    .cfg_tlast  (cfg_tlast),
    .sts_tvalid (sts_tvalid),
    .sts_tready (sts_tready),
    .sts_tdata  (sts_tdata),
    .sts_tlast  (sts_tlast),
    .tck        (tck),
    .tms        (tms),
    .tdi        (tdi),
    .tdo        (tdo),
    .trst_n     (trst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  erg_jtag_driver u_jtag (
    .tck (tck),
    .tms (tms),
    .tdi (tdi),
    .tdo (tdo)
  );

  function automatic void fail(string message);
    stop_with_failure($sformatf("%s at %0t", message, $time));
  endfunction

  function automatic void progress(string message);
    $display("[%0t] %s", $time, message);
  endfunction

  // Clocks, with the phases of the top-level testbench
  initial begin
    #1.3;
    forever begin
      core_clk = 1'b1;
      #(CORE_PERIOD_NS / 2.0);
      core_clk = 1'b0;
      #(CORE_PERIOD_NS / 2.0);
    end
  end

  initial begin
    #4.7;
    forever begin
      host_clk = 1'b1;
      #8.0;
      host_clk = 1'b0;
      #8.0;
    end
  end

  initial begin
    #11.9;
    forever begin
      tck = 1'b1;
      #20.0;
      tck = 1'b0;
      #20.0;
    end
  end

  initial begin
    #(DEADLINE_NS);
    fail($sformatf("watchdog expired at %0.0f ns", DEADLINE_NS));
  end

  // Start a BIST through MBIST_RUN and poll MBIST_STATUS until done
  task automatic run_bist(string what, logic [10:0] expected);
    logic [3:0] captured;
    logic [63:0] seen;
    longint counted [SRAMS];
    real started;

    counted = sram_bist_accesses;
    u_jtag.scan_ir(IR_MBIST_RUN, captured);
    u_jtag.scan_dr(1, 64'h1, seen);
    u_jtag.scan_ir(IR_MBIST_STATUS, captured);
    started = $realtime;
    do begin
      u_jtag.scan_dr(12, 64'h0, seen);
      if ($realtime - started > BIST_TIMEOUT_NS) fail($sformatf("MBIST_STATUS %h not done %0.0f ns after the start %s", seen[11:0], BIST_TIMEOUT_NS, what));
    end while (seen[11] !== 1'b1);
    if (seen[10:0] !== expected) fail($sformatf("memory BIST %s: MBIST_STATUS %h, expected fail bits %h", what, seen[11:0], expected));

    // Every SRAM must have had exactly the accesses of a March C- test
    for (int k = 0; k < SRAMS; k++) begin
      if (sram_bist_accesses[k] - counted[k] != MARCH_OPERATIONS * WORDS[k])
        fail($sformatf("SRAM %0d had %0d BIST accesses %s, a March C- test of %0d words makes %0d", k,
                       sram_bist_accesses[k] - counted[k], what, WORDS[k], MARCH_OPERATIONS * WORDS[k]));
    end
    progress($sformatf("memory BIST %s: MBIST_STATUS %h after %0.1f us", what, seen[11:0], ($realtime - started) / 1000.0));
  endtask

  initial begin
    logic [3:0] captured;
    logic [63:0] seen;

    // Reset every domain, pulsing the core reset once more after its synchronizer has released
    #0.5;
    core_rst_n = 1'b0;
    host_rst_n = 1'b0;
    trst_n = 1'b0;
    repeat (2) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (2) @(posedge core_clk);
    #0.5;
    core_rst_n = 1'b0;
    sram_rule_checks = 1'b1;
    repeat (8) @(posedge host_clk);
    trst_n = 1'b1;
    host_rst_n = 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (20) @(posedge core_clk);
    if (sram_models != SRAMS) fail($sformatf("%0d SRAMs have the testbench's model, expected %0d", sram_models, SRAMS));
    progress("resets released");

    // Read IDCODE and the status of no run
    u_jtag.reset_by_tms();
    u_jtag.scan_dr(32, 64'h0, seen);
    if (seen[31:0] !== IDCODE_VALUE) fail($sformatf("IDCODE %h, expected %h", seen[31:0], IDCODE_VALUE));
    u_jtag.scan_ir(IR_MBIST_STATUS, captured);
    if (captured !== IR_CAPTURE) fail($sformatf("IR captured %b, expected %b", captured, IR_CAPTURE));
    u_jtag.scan_dr(12, 64'h0, seen);
    if (seen[11:0] !== 12'h0) fail($sformatf("MBIST_STATUS %h before any run", seen[11:0]));
    progress("TAP answers with IDCODE");

    // Every SRAM passes, then each fails alone with one stuck bit in its model
    run_bist("of the fault-free SRAMs", 11'd0);
    for (int k = 0; k < SRAMS; k++) begin
      fault_status_bit = k;
      fault_address = (37 * (k + 1)) % WORDS[k];
      fault_bit = (5 * k + 3) % 32;
      fault_value = k[0];
      run_bist($sformatf("with bit %0d of word %0d stuck at %b in SRAM %0d", fault_bit, fault_address, fault_value, k),
               11'(1) << k);
    end
    fault_status_bit = -1;
    progress($sformatf("memory BIST passed every SRAM and found a stuck bit in each of the %0d", SRAMS));
    if (!failed) $display("BENCH PASS");
    $finish;
  end

endmodule
