// Test port and memory BIST run of the Sefton-ERG testbench

  localparam string BIST_CASE = "workload";
  localparam real BIST_TIMEOUT_NS = 3.0e6;
  localparam int BIST_EVENT_LATE = 160;
  localparam int MUTE_LATENCY = 64;
  localparam int TRST_RELEASE_STEPS = 4;
  localparam int HELD_MARGIN = 2000;
  localparam int MARCH_OPERATIONS = 10;

  // Words of each SRAM in the order of the MBIST_STATUS fail bits
  localparam int WORDS [SRAMS] = '{512, 512, 512, 512, 256, 512, 256, 512, 256, 512, 256};

  // BIST accesses of each SRAM when the last run was started
  longint bist_accesses_at_start [SRAMS];

  task automatic wait_bist_running(string what);
    logic [31:0] value;
    int reads = 0;
    do begin
      read_reg(REG_STATE, value);
      reads++;
      if (reads > 20) fail($sformatf("STATE %h never showed BIST running %s", value, what));
    end while (!value[STATE_BIST_BIT]);
  endtask

  task automatic wait_bist_stopped(string what);
    logic [31:0] value;
    int reads = 0;
    do begin
      read_reg(REG_STATE, value);
      reads++;
      if (reads > 20) fail($sformatf("STATE %h still shows BIST running %s", value, what));
    end while (value[STATE_BIST_BIT]);
    if (value[2:0] != ST_IDLE || value[STATE_LOCKED_BIT]) fail($sformatf("STATE %h %s, expected idle", value, what));
  endtask

  task automatic start_bist();
    logic [3:0] captured;
    logic [63:0] seen;
    u_jtag.scan_ir(IR_MBIST_RUN, captured);
    bist_accesses_at_start = sram_bist_accesses;
    u_jtag.scan_dr(1, 64'h1, seen);
  endtask

  // A finished run makes exactly the ten March C- operations on every word of every SRAM
  task automatic check_march_accesses(string what);
    longint seen;
    if (!sram_checks) return;
    for (int k = 0; k < SRAMS; k++) begin
      seen = sram_bist_accesses[k] - bist_accesses_at_start[k];
      if (seen != MARCH_OPERATIONS * WORDS[k])
        fail($sformatf("SRAM %0d had %0d BIST accesses in the run %s, March C- on %0d words makes %0d", k, seen, what,
                       WORDS[k], MARCH_OPERATIONS * WORDS[k]));
    end
  endtask

  // Poll MBIST_STATUS until done, and expect the given fail bits
  task automatic wait_bist_result(string what, logic [10:0] expected);
    logic [3:0] captured;
    logic [63:0] seen;
    real poll_start;
    u_jtag.scan_ir(IR_MBIST_STATUS, captured);
    poll_start = $realtime;
    do begin
      u_jtag.scan_dr(12, 64'h0, seen);
      if ($realtime - poll_start > BIST_TIMEOUT_NS) fail($sformatf("MBIST_STATUS %h not done after %0.0f ns %s", seen[11:0], BIST_TIMEOUT_NS, what));
    end while (!seen[11]);
    if (seen[10:0] != expected) fail($sformatf("memory BIST %s: MBIST_STATUS %h, expected fail bits %h", what, seen[11:0], expected));
    check_march_accesses(what);
  endtask

  task automatic wait_bist_passed(string what);
    wait_bist_result(what, 11'd0);
  endtask

  // Give each SRAM in turn one stuck bit through its model, and expect BIST to fail that SRAM alone
  task automatic check_bist_faults();
    check_sram_models();
    for (int k = 0; k < SRAMS; k++) begin
      fault_status_bit = k;
      fault_address = (37 * (k + 1)) % 256;
      fault_bit = (5 * k + 3) % 32;
      fault_value = k[0];
      start_bist();
      wait_bist_running($sformatf("with a stuck bit in SRAM %0d", k));
      wait_bist_result($sformatf("with bit %0d of word %0d stuck at %b in SRAM %0d", fault_bit, fault_address, fault_value, k),
                       11'(1) << k);
      wait_bist_stopped($sformatf("after the stuck bit in SRAM %0d", k));
    end
    fault_status_bit = -1;
    progress($sformatf("memory BIST found a stuck bit in each of the %0d SRAMs", SRAMS));
  endtask

  // Reset the core partway into a BIST of the configured design. The reset must end the BIST and return every
  // register to its reset value, the SRAMs' enable rule must hold through it, and the next BIST must pass.
  task automatic check_core_reset_in_bist(longint cycles);
    logic [3:0] captured;
    logic [63:0] seen;
    longint start_cycle;
    longint accesses [SRAMS];

    send_configuration();
    start_bist();
    start_cycle = core_cycle;
    wait_bist_running("before the core reset");
    if (core_cycle >= start_cycle + cycles - 8) fail($sformatf("BIST showed in STATE only %0d cycles after its start", core_cycle - start_cycle));

    // Note the BIST accesses of the last cycles, then assert the reset between two edges
    while (core_cycle < start_cycle + cycles - 4) @(negedge core_clk);
    accesses = sram_bist_accesses;
    repeat (4) @(negedge core_clk);
    for (int k = 0; k < SRAMS && sram_checks; k++) begin
      if (sram_bist_accesses[k] == accesses[k])
        fail($sformatf("SRAM %0d had no BIST access in the 4 cycles before the core reset", k));
    end
    #(core_period_ns * 0.29);
    core_rst_n = 1'b0;
    progress($sformatf("core reset %0d cycles into memory BIST, with every SRAM under test", core_cycle - start_cycle));
    repeat (CORE_RESET_CYCLES) @(negedge core_clk);
    release_core();

    // The reset ended the BIST without a result, and cleared the registers
    wait_bist_stopped("after a core reset during BIST");
    u_jtag.scan_ir(IR_MBIST_STATUS, captured);
    u_jtag.scan_dr(12, 64'h0, seen);
    if (seen[11]) fail($sformatf("MBIST_STATUS %h shows a finished BIST after the core reset that ended it", seen[11:0]));
    check_reset_registers("after a core reset during BIST");
    shadow_configuration();
    progress("core reset ended the BIST and cleared every register");

    // The next BIST rewrites every pattern and passes
    start_bist();
    wait_bist_running("after the core reset during BIST");
    wait_bist_passed("after the core reset during BIST");
    wait_bist_stopped("after the BIST that followed the core reset during BIST");
    progress("memory BIST passed after the core reset during BIST");
  endtask

  task automatic expect_tap(string what, logic [63:0] seen, logic [63:0] expected, int width);
    logic [63:0] mask;
    mask = (width == 64) ? '1 : ((64'd1 << width) - 64'd1);
    if ((seen & mask) != (expected & mask)) fail($sformatf("TAP %s shifted out %h, expected %h", what, seen & mask, expected & mask));
  endtask

  // Pulse trst_n, leaving the TAP in Run-Test/Idle once its reset synchronizer has let go
  task automatic pulse_trst();
    @(negedge tck);
    #7.0;
    trst_n = 1'b0;
    repeat (3) @(posedge tck);
    #5.0;
    trst_n = 1'b1;
    repeat (TRST_RELEASE_STEPS) u_jtag.step(1'b0);
  endtask

  // Instructions and data registers of the TAP, with the core held in reset
  task automatic check_tap_registers();
    logic [3:0] captured;
    logic [63:0] seen;

    u_jtag.reset_by_tms();
    u_jtag.scan_dr(32, 64'h0, seen);
    expect_tap("IDCODE after Test-Logic-Reset", seen, 64'(IDCODE_VALUE), 32);

    u_jtag.scan_ir(IR_BYPASS, captured);
    if (captured != IR_CAPTURE) fail($sformatf("IR captured %b, expected %b", captured, IR_CAPTURE));
    u_jtag.scan_dr(9, 64'h0A5, seen);
    expect_tap("BYPASS", seen, {64'h0A5, 1'b0}, 9);

    // Unused codes select BYPASS
    u_jtag.scan_ir(4'h3, captured);
    if (captured != IR_CAPTURE) fail($sformatf("IR captured %b, expected %b", captured, IR_CAPTURE));
    u_jtag.scan_dr(9, 64'h13C, seen);
    expect_tap("unused instruction 0x3", seen, {64'h13C, 1'b0}, 9);
    u_jtag.scan_ir(4'h0, captured);
    u_jtag.scan_dr(9, 64'h0C3, seen);
    expect_tap("unused instruction 0x0", seen, {64'h0C3, 1'b0}, 9);

    u_jtag.scan_ir(IR_IDCODE, captured);
    u_jtag.scan_dr(32, 64'hFFFF_FFFF, seen);
    expect_tap("IDCODE", seen, 64'(IDCODE_VALUE), 32);

    u_jtag.scan_ir(IR_MBIST_STATUS, captured);
    u_jtag.scan_dr(12, 64'hFFF, seen);
    expect_tap("MBIST_STATUS before any run", seen, 64'h0, 12);

    // Pause both scans halfway, and end the WRAPPER scans from Pause-xR
    u_jtag.scan_ir_paused(IR_IDCODE, 2, 1'b0, captured);
    if (captured != IR_CAPTURE) fail($sformatf("IR captured %b through Pause-IR, expected %b", captured, IR_CAPTURE));
    u_jtag.scan_dr_paused(32, 13, 1'b0, 64'h0, seen);
    expect_tap("IDCODE through Pause-DR", seen, 64'(IDCODE_VALUE), 32);
    u_jtag.scan_ir_paused(IR_WRAPPER, 4, 1'b1, captured);
    if (captured != IR_CAPTURE) fail($sformatf("IR captured %b on a scan ended in Pause-IR, expected %b", captured, IR_CAPTURE));
    u_jtag.scan_dr_paused(8, 3, 1'b1, 64'h93, seen);
    expect_tap("WRAPPER before a paused write", seen, 64'h00, 8);
    u_jtag.scan_dr_paused(8, 5, 1'b0, 64'h00, seen);
    expect_tap("WRAPPER written from Pause-DR", seen, 64'h93, 8);

    // Write the wrapper modes and read them back, then clear them with trst_n
    u_jtag.scan_ir(IR_WRAPPER, captured);
    u_jtag.scan_dr(8, 64'hE4, seen);
    expect_tap("WRAPPER after reset", seen, 64'h00, 8);
    u_jtag.scan_dr(8, 64'h1B, seen);
    expect_tap("WRAPPER read-back", seen, 64'hE4, 8);
    u_jtag.scan_dr(8, 64'h1B, seen);
    expect_tap("WRAPPER second read-back", seen, 64'h1B, 8);
    pulse_trst();
    u_jtag.scan_dr(32, 64'h0, seen);
    expect_tap("IDCODE after trst_n", seen, 64'(IDCODE_VALUE), 32);
    u_jtag.scan_ir(IR_WRAPPER, captured);
    u_jtag.scan_dr(8, 64'h00, seen);
    expect_tap("WRAPPER after trst_n", seen, 64'h00, 8);
    progress("TAP instructions, BYPASS and WRAPPER checked");
  endtask

  task automatic test_bist();
    logic [3:0] captured;
    logic [63:0] seen;
    logic [31:0] value;
    packet_t event_packet;
    longint bist_cycle;
    longint bist_cycles;
    int reads;

    // Test port first, with the core in reset
    load_case(BIST_CASE);
    assert_all_resets();
    repeat (8) @(posedge host_clk);
    trst_n = 1'b1;
    release_host();
    check_tap_registers();

    // Lock on the case with every target active
    adc_on = 1'b0;
    release_core();
    progress("core reset released");
    if (core_reset_at > 0) check_core_reset_in_bist(core_reset_at);
    send_configuration();
    place_case();
    run_to_line(steady_first + 200);
    check_lock_events(1'b1);

    // Reset the TAP in the middle of a WRAPPER shift, which must leave the echoes alone
    u_jtag.scan_ir(IR_WRAPPER, captured);
    u_jtag.start_dr(5, 64'h1F);
    pulse_trst();
    u_jtag.scan_dr(32, 64'h0, seen);
    expect_tap("IDCODE after trst_n in mid-shift", seen, 64'(IDCODE_VALUE), 32);
    u_jtag.scan_ir(IR_WRAPPER, captured);
    u_jtag.scan_dr(8, 64'h00, seen);
    expect_tap("WRAPPER after trst_n in mid-shift", seen, 64'h00, 8);
    run_to_line(core_cycle - adc_base + 300);
    progress("trst_n in mid-shift left tracking and echoes unchanged");

    // Start memory BIST while locked; the signal stops with it, so the design stays idle afterwards
    u_jtag.scan_ir(IR_MBIST_RUN, captured);
    dac_compare = 1'b0;
    u_sts.clear();
    bist_accesses_at_start = sram_bist_accesses;
    u_jtag.scan_dr(1, 64'h1, seen);
    adc_on = 1'b0;
    bist_cycle = core_cycle;
    progress("memory BIST started");

    // BIST shows in STATE with the design idle, mutes every echo and refuses frame table writes
    reads = 0;
    do begin
      read_reg(REG_STATE, value);
      reads++;
      if (reads > 20) fail($sformatf("STATE %h never showed BIST running with the design idle and not locked", value));
    end while (!value[STATE_BIST_BIT] || value[2:0] != ST_IDLE || value[STATE_LOCKED_BIT]);
    repeat (MUTE_LATENCY) @(negedge core_clk);
    dac_muted_check = 1'b1;
    send_and_expect_error('{header(OP_WRITE, part_addr(0, PREG_FT_HIGH)), 32'h0000_1234}, ERR_BIST);
    send_and_expect_error('{header(OP_WRITE, part_addr(3, PREG_FT_HIGH)), 32'h0000_4321}, ERR_BIST);

    // Wait for BIST to finish
    wait_bist_passed("while locked");
    bist_cycles = core_cycle - bist_cycle;
    progress($sformatf("memory BIST passed in %0d cycles, with %0d March C- operations a word on every SRAM", bist_cycles, MARCH_OPERATIONS));

    // Lock ended at the start of BIST
    if (u_sts.lock_events.size() != 1) fail($sformatf("%0d lock events after BIST started, expected one", u_sts.lock_events.size()));
    event_packet = u_sts.lock_events[0];
    if (event_packet.header != {STS_LOCK, 16'h0000, 5'd0, ST_IDLE})
      fail($sformatf("lock event %h after BIST started, expected state %0d", event_packet.header, ST_IDLE));
    if (longint'(event_packet.cycle) > bist_cycle + BIST_EVENT_LATE)
      fail($sformatf("lock event %0d cycles after BIST started", longint'(event_packet.cycle) - bist_cycle));
    read_reg(REG_STATE, value);
    if (value[STATE_BIST_BIT] || value[2:0] != ST_IDLE || value[STATE_LOCKED_BIT]) fail($sformatf("STATE %h after BIST, expected idle", value));

    // BIST overwrote every code copy, so no partition has valid code or an active target
    for (int p = 0; p < PARTITIONS; p++)
      expect_reg(part_addr(p, PREG_PART_STATUS), 32'd0, 32'hFFFF_FFFF, $sformatf("PART_STATUS of partition %0d after BIST", p));

    if (sram_checks) check_bist_faults();

    // Start BIST again and stop it with trst_n, which leaves every partition's bist_done low
    start_bist();
    wait_bist_running("the second time");
    repeat (500) @(negedge core_clk);
    pulse_trst();
    wait_bist_stopped("after trst_n");
    progress("trst_n stopped a running BIST");

    // Partition 0 outward-facing holds its bist_done low, so a BIST never completes
    u_jtag.scan_ir(IR_WRAPPER, captured);
    u_jtag.scan_dr(8, 64'h02, seen);
    start_bist();
    wait_bist_running("with partition 0 outward-facing");
    repeat (bist_cycles + HELD_MARGIN) @(negedge core_clk);
    u_jtag.scan_ir(IR_MBIST_STATUS, captured);
    u_jtag.scan_dr(12, 64'h0, seen);
    if (seen[11]) fail($sformatf("MBIST_STATUS %h shows done while partition 0 holds its outputs", seen[11:0]));
    progress("BIST held by an outward-facing partition");

    // End the held BIST with a core reset, clear the wrapper modes with trst_n, then run one to the end
    #(core_period_ns * 0.29);
    core_rst_n = 1'b0;
    repeat (CORE_RESET_CYCLES) @(negedge core_clk);
    release_core();
    pulse_trst();
    wait_bist_stopped("after the core reset");
    progress("core reset ended the held BIST");
    start_bist();
    wait_bist_running("after the core reset");
    wait_bist_passed("after the core reset");
    wait_bist_stopped("after the BIST that followed the core reset");
    progress("memory BIST passed after the core reset");

    // Reload the frame tables, which BIST overwrote, and replay the case on the detector's window grid
    send_configuration();
    u_sts.clear();
    place_case();
    wait_cycle(adc_base);
    dac_muted_check = 1'b0;
    check_steady_state();
    run_to_line(case_cycles);
    check_lock_events(1'b1);
    finish_compare();
  endtask
