// Sefton-ERG top-level testbench

module sefton_erg_tb;
  import erg_tb_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // Rising edges of core_clk from the release of core_rst_n to the start of cycle 0. The bench releases
  // core_rst_n half a cycle after edge e(-1), and the reset synchronizer lets the core out after e0 and e1,
  // so cycle j runs from edge e(j+1) to edge e(j+2). In cycle j the bench drives ADC line j - adc_base and
  // compares the DAC pins with DAC line j - adc_base, both on the falling edge inside the cycle.
  localparam int CYCLE0_EDGE = 2;

  localparam int LATENCY = 24;
  localparam int MAX_CYCLES = 262144;
  localparam int MAX_CFG_WORDS = 16384;
  localparam int LOCK_EVENT_EARLY = 16;
  localparam int LOCK_EVENT_LATE = 48;
  localparam int CFG_MARGIN = 64;
  localparam int DETECTOR_WINDOW = 256;
  localparam int STEADY_READS = 2000;
  localparam int READY_LATENCY = 12;
  localparam longint RESPONSE_TIMEOUT = 8000;
  localparam int MASTER_READS_BEFORE_LOCK = 4;
  localparam int CAPTURE_WORDS_BEFORE_ABORT = 4;
  localparam int ABORT_SILENCE = 600;

  // Clocks
  real core_period_ns = 8.695;
  logic core_clk = 1'b0;
  logic host_clk = 1'b0;
  logic tck = 1'b0;

  // Resets and test inputs. The resets start high and fall shortly after time 0, so that every flop sees
  // a falling reset edge even where its clock is gated.
  logic core_rst_n = 1'b1;
  logic host_rst_n = 1'b1;
  logic trst_n = 1'b1;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [19:0] scan_in = 20'd0;
  logic [19:0] scan_out;

  // ADC and DAC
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

  // Streams and TAP
  logic cfg_tvalid;
  logic cfg_tready;
  logic [31:0] cfg_tdata;
  logic cfg_tlast;
  logic sts_tvalid;
  logic sts_tready;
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

  longint core_cycle = -64'sd1000;
  longint edges_since_release = 0;

  erg_cfg_driver u_cfg (
    .host_clk   (host_clk),
    .host_rst_n (host_rst_n),
    .core_rst_n (core_rst_n),
    .cfg_tvalid (cfg_tvalid),
    .cfg_tready (cfg_tready),
    .cfg_tdata  (cfg_tdata),
    .cfg_tlast  (cfg_tlast)
  );

  erg_sts_monitor u_sts (
    .host_clk   (host_clk),
    .host_rst_n (host_rst_n),
    .core_rst_n (core_rst_n),
    .core_cycle (core_cycle),
    .sts_tvalid (sts_tvalid),
    .sts_tready (sts_tready),
    .sts_tdata  (sts_tdata),
    .sts_tlast  (sts_tlast)
  );

  erg_jtag_driver u_jtag (
    .tck (tck),
    .tms (tms),
    .tdi (tdi),
    .tdo (tdo)
  );

  // Case vectors
  string case_name = "";
  logic [35:0] cfg_mem [0:MAX_CFG_WORDS-1];
  logic [51:0] adc_mem [0:MAX_CYCLES-1];
  logic [59:0] dac_mem [0:MAX_CYCLES-1];
  logic [32:0] meta_lines [0:7];
  logic [31:0] meta [0:7];
  int cfg_words = 0;
  longint case_cycles = 0;
  longint signal_start = 0;
  longint lock_cycle = 0;
  longint steady_first = 0;
  longint steady_last = 0;
  longint expected_mismatches = 0;
  longint code_length = 0;
  logic compare_all = 1'b0;

  // Register values that the case's configuration leaves
  logic [31:0] top_shadow [0:12];
  logic [31:0] enable_shadow [0:PARTITIONS-1];
  logic [31:0] ft_addr_shadow [0:PARTITIONS-1];
  logic [31:0] ft_low_shadow [0:PARTITIONS-1];
  logic [31:0] ft_high_shadow [0:PARTITIONS-1];

  // Stimulus and comparison state of the core side
  logic adc_on = 1'b0;
  longint adc_base = 0;
  logic dac_compare = 1'b0;
  longint compare_first = 0;
  longint compare_last = -1;
  logic dac_muted_check = 1'b0;
  logic valid_history [0:63];
  longint compared_samples = 0;
  int mismatch_count = 0;
  int mismatch_limit = 1;
  logic skip_model = 1'b0;
  logic sram_checks = 1'b0;
  longint edges_at_release [SRAMS];
  longint edges_after_setup [SRAMS];
  longint core_reset_at = 0;
  string first_mismatch = "";
  longint steady_valid_cycles = 0;
  real steady_start_ns = 0.0;
  real steady_end_ns = 0.0;
  real deadline_ns = 5.0e6;

  // SRAM accesses that the models count, from the case's start, at the steady state's ends and up to the lock event
  longint writes_at_place [SRAMS];
  longint reads_at_steady_first [SRAMS];
  longint reads_at_steady_last [SRAMS];
  logic steady_counted = 1'b0;
  longint master_reads_at_place = 0;
  longint master_reads_before_lock = 0;
  longint capture_writes_before_lock = 0;
  int events_at_place = 0;
  logic watching_lock = 1'b0;

  // Report and stop at the first failure
  function automatic void fail(string message);
    stop_with_failure($sformatf("%s at %0t (core cycle %0d)", message, $time, core_cycle));
  endfunction

  function automatic void progress(string message);
    $display("[%0t] cycle %0d: %s", $time, core_cycle, message);
  endfunction

  //------------------------------------------------------------------------------------------------
  // Clocks and watchdog

  initial begin
    longint period_ps;
    longint high_ps;
    void'($value$plusargs("period_ns=%f", core_period_ns));
    period_ps = longint'(core_period_ns * 1000.0);
    high_ps = period_ps / 2;
    #1.3;
    forever begin
      core_clk = 1'b1;
      #(real'(high_ps) / 1000.0);
      core_clk = 1'b0;
      #(real'(period_ps - high_ps) / 1000.0);
    end
  end

  localparam real HOST_PERIOD_NS = 16.0;

  initial begin
    #4.7;
    forever begin
      host_clk = 1'b1;
      #(HOST_PERIOD_NS / 2.0);
      host_clk = 1'b0;
      #(HOST_PERIOD_NS / 2.0);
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
    forever begin
      #10000.0;
      if ($realtime > deadline_ns) fail($sformatf("watchdog expired at %0.0f ns", deadline_ns));
    end
  end

  //------------------------------------------------------------------------------------------------
  // Core side: cycle count, ADC stimulus and DAC checks

  always @(posedge core_clk) begin
    if (core_rst_n) begin
      edges_since_release <= edges_since_release + 1;
      core_cycle <= edges_since_release + 1 - CYCLE0_EDGE;
    end else begin
      edges_since_release <= 0;
      core_cycle <= -CYCLE0_EDGE;
    end
  end

  function automatic logic [59:0] dac_pins();
    return {dac_valid, dac_i0, dac_q0, dac_i1, dac_q1};
  endfunction

  always @(negedge core_clk) begin
    logic [51:0] sample;
    logic [59:0] seen;
    longint line;
    sample = 52'd0;
    seen = dac_pins();
    line = core_cycle - adc_base;

    if (!core_rst_n) begin
      {adc_valid, adc_i0, adc_q0, adc_i1, adc_q1} <= 52'd0;
      if (seen != 60'd0) fail($sformatf("DAC pins %h not zero during core reset", seen));
    end else if (core_cycle >= 0) begin
      // Drive the ADC pins for cycle j
      if (adc_on && line >= 0 && line < case_cycles) sample = adc_mem[line];
      {adc_valid, adc_i0, adc_q0, adc_i1, adc_q1} <= sample;
      valid_history[core_cycle % 64] = sample[48];

      // Check valid, zero and the expected samples of cycle j
      if (dac_valid != (core_cycle >= LATENCY ? valid_history[(core_cycle - LATENCY) % 64] : 1'b0))
        fail($sformatf("dac_valid %b is not adc_valid of %0d cycles before", dac_valid, LATENCY));
      if (!dac_valid && seen[55:0] != 56'd0) fail($sformatf("DAC samples %h not zero with dac_valid low", seen[55:0]));
      if (dac_muted_check && seen[55:0] != 56'd0) fail($sformatf("DAC samples %h while every echo is muted", seen[55:0]));
      if (dac_compare && line >= compare_first && line <= compare_last) begin
        if (seen != dac_mem[line] && !skip_model) begin
          mismatch_count++;
          if (mismatch_count == 1) first_mismatch = $sformatf("DAC mismatch in case line %0d: expected %h (i0 %0d q0 %0d i1 %0d q1 %0d valid %b), seen %h (i0 %0d q0 %0d i1 %0d q1 %0d valid %b)",
                         line, dac_mem[line],
                         $signed(dac_mem[line][55:42]), $signed(dac_mem[line][41:28]),
                         $signed(dac_mem[line][27:14]), $signed(dac_mem[line][13:0]), dac_mem[line][56],
                         seen, $signed(dac_i0), $signed(dac_q0), $signed(dac_i1), $signed(dac_q1), dac_valid);
          if (mismatch_count > 1 || mismatch_limit > 1)
            $display("[%0t] line %0d: expected %h, seen %h", $time, line, dac_mem[line], seen);
          if (mismatch_count >= mismatch_limit) fail(first_mismatch);
        end
        compared_samples++;
      end
      if (adc_on && line == steady_first) steady_start_ns = $realtime;
      if (adc_on && line == steady_first) reads_at_steady_first = sram_reads;
      if (adc_on && line == steady_last) reads_at_steady_last = sram_reads;
      if (adc_on && line == steady_last) steady_counted = 1'b1;
      if (watching_lock && u_sts.lock_events.size() > events_at_place) watching_lock = 1'b0;
      if (watching_lock) master_reads_before_lock = sram_reads[SRAM_MASTER] - master_reads_at_place;
      if (watching_lock) capture_writes_before_lock = sram_writes[0] + sram_writes[1] - writes_at_place[0] - writes_at_place[1];
      if (adc_on && line >= steady_first && line <= steady_last && dac_valid) steady_valid_cycles++;
      if (adc_on && line == steady_last + 1) steady_end_ns = $realtime;
    end else begin
      {adc_valid, adc_i0, adc_q0, adc_i1, adc_q1} <= 52'd0;
      if (seen != 60'd0) fail($sformatf("DAC pins %h not zero before cycle 0", seen));
    end
  end

  // Wait for the falling edge inside a given cycle
  task automatic wait_cycle(longint cycle);
    while (!(core_rst_n && core_cycle >= cycle)) @(negedge core_clk);
  endtask

  //------------------------------------------------------------------------------------------------
  // Case files

  task automatic load_case(string name);
    string path;
    case_name = name;
    path = {"tests/cases/", name, "/"};
    foreach (meta_lines[i]) meta_lines[i] = {1'b1, 32'h0};
    foreach (cfg_mem[i]) cfg_mem[i] = {36{1'b1}};
    $readmemh({path, "meta.hex"}, meta_lines);
    $readmemh({path, "cfg.hex"}, cfg_mem);
    foreach (meta_lines[i]) begin
      if (meta_lines[i][32]) fail($sformatf("meta.hex of case %s has fewer than 8 lines", name));
      meta[i] = meta_lines[i][31:0];
    end
    case_cycles = longint'(meta[0]);
    signal_start = longint'(meta[1]);
    lock_cycle = longint'(meta[2]);
    steady_first = longint'(meta[3]);
    steady_last = longint'(meta[4]);
    expected_mismatches = longint'(meta[5]);
    code_length = longint'(meta[6]);
    compare_all = meta[7][0];
    if (case_cycles <= 0 || case_cycles > MAX_CYCLES) fail($sformatf("case %s has %0d cycles", name, case_cycles));
    if (steady_first > steady_last || steady_last >= case_cycles)
      fail($sformatf("case %s has a steady state of %0d to %0d", name, steady_first, steady_last));

    // Fill past the end, so that a short file shows
    for (int i = 0; i < case_cycles; i++) begin
      adc_mem[i] = {52{1'b1}};
      dac_mem[i] = {60{1'b1}};
    end
    $readmemh({path, "adc.hex"}, adc_mem, 0, case_cycles - 1);
    $readmemh({path, "dac.hex"}, dac_mem, 0, case_cycles - 1);
    if (adc_mem[case_cycles - 1][51:49] != 3'd0) fail($sformatf("adc.hex of case %s is shorter than %0d lines", name, case_cycles));
    if (dac_mem[case_cycles - 1][59:57] != 3'd0) fail($sformatf("dac.hex of case %s is shorter than %0d lines", name, case_cycles));
    for (longint i = 0; i < signal_start && i < case_cycles; i++)
      if (adc_mem[i][47:0] != 48'd0) fail($sformatf("case %s has ADC samples in line %0d, before its signal", name, i));

    cfg_words = 0;
    while (cfg_words < MAX_CFG_WORDS && cfg_mem[cfg_words][35:33] == 3'd0) cfg_words++;
    if (cfg_words == 0 || !cfg_mem[cfg_words - 1][32]) fail($sformatf("cfg.hex of case %s is empty or ends inside a packet", name));
    shadow_reset();
    shadow_configuration();
    progress($sformatf("case %s: %0d cycles, %0d configuration words, signal from %0d, lock at %0d, steady state %0d to %0d, N %0d, %s",
                       name, case_cycles, cfg_words, signal_start, lock_cycle, steady_first, steady_last, code_length,
                       compare_all ? "every cycle compared" : "steady state compared"));
  endtask

  function automatic void shadow_reset();
    for (int a = 0; a <= 12; a++) top_shadow[a] = TOP_RESET[a];
    for (int p = 0; p < PARTITIONS; p++) begin
      enable_shadow[p] = 32'd0;
      ft_addr_shadow[p] = 32'd0;
      ft_low_shadow[p] = 32'd0;
      ft_high_shadow[p] = 32'd0;
    end
  endfunction

  function automatic void shadow_write(logic [15:0] address, logic [31:0] value);
    int p;
    if (address >= 16'(TOP_RW_FIRST) && address <= 16'(TOP_RW_LAST)) begin
      top_shadow[address] = value & TOP_MASK[address];
    end else if (address >= PART_BASE && address < PART_BASE + 16'(PARTITIONS * 256)) begin
      p = int'((address - PART_BASE) >> 8);
      case (address[7:0])
        PREG_TARGET_ENABLE: enable_shadow[p] = value & TARGET_ENABLE_MASK;
        PREG_FT_ADDR: ft_addr_shadow[p] = value & 32'hFF;
        PREG_FT_LOW: ft_low_shadow[p] = value;
        PREG_FT_HIGH: begin
          ft_high_shadow[p] = value & 32'hFFFF;
          ft_addr_shadow[p] = (ft_addr_shadow[p] + 1) & 32'hFF;
        end
        default: ;
      endcase
    end
  endfunction

  function automatic void shadow_configuration();
    int i = 0;
    logic [31:0] head;
    int offset;
    while (i < cfg_words) begin
      head = cfg_mem[i][31:0];
      offset = 0;
      while (!cfg_mem[i][32]) begin
        i++;
        if (head[31:24] == OP_WRITE) shadow_write(head[15:0] + 16'(offset), cfg_mem[i][31:0]);
        offset++;
      end
      i++;
    end
  endfunction

  //------------------------------------------------------------------------------------------------
  // Resets

  // Pulse the core reset and then the host reset once after each synchronizer has released. A simulated register
  // resets on the falling edge of its reset, and the registers behind a synchronizer see only its output, which
  // can start low and never fall.
  task automatic assert_all_resets();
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
    host_rst_n = 1'b1;
    repeat (2) @(posedge host_clk);
    #0.5;
    host_rst_n = 1'b0;
    sram_rule_checks = 1'b1;
  endtask

  // Tell the SRAM models when the core reset is held
  always @(core_rst_n) core_reset_held = !core_rst_n;

  // Release core_rst_n half a cycle after a rising edge, which is edge e(-1)
  task automatic release_core();
    @(negedge core_clk);
    core_rst_n = 1'b1;
  endtask

  task automatic release_host();
    @(negedge host_clk);
    #3.1;
    host_rst_n = 1'b1;
  endtask

  // Measure how soon cfg_tready rises after both domains leave reset
  task automatic expect_ready_soon(string what);
    int waited = 0;
    while (!cfg_tready) begin
      @(posedge host_clk);
      waited++;
      if (waited > READY_LATENCY) fail($sformatf("cfg_tready still low %0d host cycles after %s", READY_LATENCY, what));
    end
    progress($sformatf("cfg_tready high %0d host cycles after %s", waited, what));
  endtask

  //------------------------------------------------------------------------------------------------
  // Register access over the streams

  task automatic send_words(logic [31:0] packet [$]);
    u_cfg.push_packet(packet);
  endtask

  task automatic read_reg(logic [15:0] address, output logic [31:0] value);
    packet_t response;
    u_cfg.push(header(OP_READ, address), 1'b1);
    u_sts.next_response(response, RESPONSE_TIMEOUT);
    if (response.header != header(STS_READ, address))
      fail($sformatf("read of %h answered by %h %h", address, response.header, response.value));
    value = response.value;
  endtask

  task automatic expect_reg(logic [15:0] address, logic [31:0] expected, logic [31:0] mask, string what);
    logic [31:0] value;
    read_reg(address, value);
    if ((value & mask) != (expected & mask))
      fail($sformatf("%s at %h reads %h, expected %h (mask %h)", what, address, value, expected, mask));
  endtask

  task automatic write_regs(logic [15:0] address, logic [31:0] values [$]);
    logic [31:0] packet [$];
    packet.push_back(header(OP_WRITE, address));
    foreach (values[i]) packet.push_back(values[i]);
    u_cfg.push_packet(packet);
  endtask

  task automatic expect_error(logic [7:0] code, logic [31:0] failed_header);
    packet_t response;
    u_sts.next_response(response, RESPONSE_TIMEOUT);
    if (response.header != {STS_ERROR, code, failed_header[15:0]} || response.value != failed_header)
      fail($sformatf("expected error %h for header %h, got %h %h", code, failed_header, response.header, response.value));
  endtask

  // Check every register that the configuration sets, and the read-only constants
  task automatic check_configured_registers(string what);
    expect_reg(REG_ID, ID_VALUE, 32'hFFFF_FFFF, {what, ": ID"});
    for (int a = TOP_RW_FIRST; a <= TOP_RW_LAST; a++)
      expect_reg(16'(a), top_shadow[a], 32'hFFFF_FFFF, $sformatf("%s: top register %0d", what, a));
    for (int p = 0; p < PARTITIONS; p++) begin
      expect_reg(part_addr(p, PREG_PART_ID), PART_ID_VALUE, 32'hFFFF_FFFF, $sformatf("%s: PART_ID of partition %0d", what, p));
      expect_reg(part_addr(p, PREG_TARGET_ENABLE), enable_shadow[p], 32'hFFFF_FFFF, $sformatf("%s: TARGET_ENABLE of partition %0d", what, p));
      expect_reg(part_addr(p, PREG_FT_ADDR), ft_addr_shadow[p], 32'hFFFF_FFFF, $sformatf("%s: FT_ADDR of partition %0d", what, p));
      expect_reg(part_addr(p, PREG_FT_LOW), ft_low_shadow[p], 32'hFFFF_FFFF, $sformatf("%s: FT_LOW of partition %0d", what, p));
      expect_reg(part_addr(p, PREG_FT_HIGH), ft_high_shadow[p], 32'hFFFF_FFFF, $sformatf("%s: FT_HIGH of partition %0d", what, p));
    end
  endtask

  //------------------------------------------------------------------------------------------------
  // Case sequence

  // Send the case's configuration, which must be in before its signal starts
  task automatic send_configuration();
    logic [31:0] packet [$];
    for (int i = 0; i < cfg_words; i++) begin
      packet.push_back(cfg_mem[i][31:0]);
      if (cfg_mem[i][32]) begin
        u_cfg.push_packet(packet);
        packet.delete();
      end
    end
    u_cfg.wait_sent(100000);
    progress($sformatf("configuration of %0d words sent", cfg_words));
  endtask

  // Play line 0 of the case on a detector window boundary late enough that the configuration is in before the
  // signal. The design idles on the silent lines before the signal, so the shift changes no later sample.
  task automatic place_case();
    longint first;
    first = core_cycle + CFG_MARGIN - signal_start;
    if (first <= core_cycle) first = core_cycle + 1;
    adc_base = (first + DETECTOR_WINDOW - 1) / DETECTOR_WINDOW * DETECTOR_WINDOW;
    compare_first = compare_all ? 0 : steady_first;
    compare_last = compare_all ? case_cycles - 1 : steady_last;
    adc_on = 1'b1;
    dac_compare = 1'b1;
    writes_at_place = sram_writes;
    steady_counted = 1'b0;
    master_reads_at_place = sram_reads[SRAM_MASTER];
    master_reads_before_lock = 0;
    capture_writes_before_lock = 0;
    events_at_place = u_sts.lock_events.size();
    watching_lock = 1'b1;
    progress($sformatf("case %s placed with line 0 in cycle %0d", case_name, adc_base));
  endtask

  // Reset every domain, release the core at edge e(-1), configure and play the case. The core is released at the
  // first falling core edge after a host edge, or core_delay falling edges later.
  task automatic start_case(string name, int core_delay = 0);
    load_case(name);
    assert_all_resets();
    repeat (8) @(posedge host_clk);
    trst_n = 1'b1;
    release_host();
    repeat (3) @(posedge host_clk);
    adc_on = 1'b0;
    repeat (core_delay) @(negedge core_clk);
    release_core();
    progress("core reset released");
    edges_at_release = sram_clock_edges;
    send_configuration();
    place_case();
  endtask

  task automatic run_to_line(longint line);
    longint step = 2000;
    longint next;
    next = core_cycle - adc_base + step;
    while (core_cycle - adc_base < line) begin
      if (core_cycle - adc_base >= next) begin
        progress($sformatf("case %s line %0d, %0d samples compared, %0d lock events", case_name,
                           core_cycle - adc_base, compared_samples, u_sts.lock_events.size()));
        next += step;
      end
      @(negedge core_clk);
    end
  endtask

  // A locked case sends one lock event near the model's lock cycle, and may lose lock only after its steady state
  task automatic check_lock_events(logic timed);
    packet_t event_packet;
    longint line;
    if (lock_cycle >= case_cycles) begin
      if (u_sts.lock_events.size() != 0)
        fail($sformatf("case %s never locks, but a lock event %h arrived", case_name, u_sts.lock_events[0].header));
      return;
    end
    if (u_sts.lock_events.size() == 0) fail($sformatf("case %s: no lock event", case_name));

    // Only the end of the transmission may take lock away again
    for (int i = 1; i < u_sts.lock_events.size(); i++) begin
      event_packet = u_sts.lock_events[i];
      line = longint'(event_packet.cycle) - adc_base;
      if (i > 1 || line <= steady_last || event_packet.header[7:0] != {5'd0, ST_IDLE})
        fail($sformatf("case %s: lock event %h in line %0d, after the lock and not past the steady state's end in line %0d",
                       case_name, event_packet.header, line, steady_last));
      progress($sformatf("lock lost in line %0d, after the transmission", line));
    end
    event_packet = u_sts.lock_events[0];
    line = longint'(event_packet.cycle) - adc_base;
    if (event_packet.header != {STS_LOCK, 16'h0000, 5'd0, ST_LOCKED})
      fail($sformatf("lock event header %h, expected state %0d", event_packet.header, ST_LOCKED));
    if (timed && (line < lock_cycle - LOCK_EVENT_EARLY || line > lock_cycle + LOCK_EVENT_LATE))
      fail($sformatf("lock event in line %0d, the model locks in line %0d", line, lock_cycle));
    progress($sformatf("lock event in line %0d, model lock in line %0d", line, lock_cycle));
  endtask

  // Read the state of a locked case and check it against the model
  task automatic check_locked_state();
    logic [31:0] value;
    logic [31:0] periods;
    real period_cycles;
    real elapsed;
    real tolerance;
    packet_t event_packet;

    expect_reg(REG_STATE, 32'h0000_0306, 32'hFFFF_FFFF, "STATE while locked");
    expect_reg(REG_MISMATCHES, 32'(expected_mismatches), 32'hFFFF_FFFF, "MISMATCHES of the accepted check");
    read_reg(REG_PROMPT, value);
    if (value[31:24] != 8'd0 || value < top_shadow[REG_LOCK_THRESHOLD])
      fail($sformatf("PROMPT %h below LOCK_THRESHOLD %h while locked", value, top_shadow[REG_LOCK_THRESHOLD]));
    read_reg(REG_DET_LEVEL, value);
    if (value[31:24] != 8'd0 || value < top_shadow[REG_DET_THRESHOLD])
      fail($sformatf("DET_LEVEL %h below DET_THRESHOLD %h with the signal on", value, top_shadow[REG_DET_THRESHOLD]));
    for (int p = 0; p < PARTITIONS; p++)
      expect_reg(part_addr(p, PREG_PART_STATUS), {24'd0, enable_shadow[p][3:0], 4'b0001}, 32'hFFFF_FFFF,
                 $sformatf("PART_STATUS of partition %0d in the steady state", p));

    // Count the code periods since the lock event
    read_reg(REG_PERIODS, periods);
    event_packet = u_sts.lock_events[0];
    period_cycles = real'(code_length) * 8388608.0 / real'(top_shadow[REG_CHIP_STEP]);
    elapsed = real'(core_cycle - longint'(event_packet.cycle)) / period_cycles;
    tolerance = 2.0 + 0.02 * elapsed;
    if (real'(periods) - real'(event_packet.value) < elapsed - tolerance ||
        real'(periods) - real'(event_packet.value) > elapsed + tolerance)
      fail($sformatf("PERIODS went from %0d at the lock event to %0d, about %0.1f periods later", event_packet.value, periods, elapsed));
    progress($sformatf("locked state checked: PERIODS %0d, %0d at the lock event", periods, event_packet.value));
  endtask

  task automatic finish_compare();
    if (compared_samples == 0) fail("no DAC sample was compared");
    progress($sformatf("%0d DAC cycles compared with case %s", compared_samples, case_name));
    if (sram_checks) check_sram_accesses();
  endtask

  task automatic check_sram_models();
    if (sram_models != SRAMS) fail($sformatf("%0d SRAMs have the bench's model, expected %0d", sram_models, SRAMS));
  endtask

  // Hold the accesses of the master store and the code copies to the memory table. Outside lock the replica is the
  // chip decision, so the master store is read before the lock event only for the words that the first locked
  // chips need.
  task automatic check_sram_accesses();
    real chips;
    longint code_words;
    longint capture_words;
    longint words;
    longint steps;
    longint limit;
    longint seen;
    int p;
    check_sram_models();
    if (master_reads_before_lock > MASTER_READS_BEFORE_LOCK)
      fail($sformatf("%0d reads of the master store before the lock event, at most %0d", master_reads_before_lock, MASTER_READS_BEFORE_LOCK));
    progress($sformatf("%0d reads of the master store before the lock event", master_reads_before_lock));
    if (lock_cycle >= case_cycles) return;
    if (!steady_counted) fail("the SRAM reads were not counted to the end of the steady state");

    // Capture writes whole words of 32 decisions, so an acquisition writes whole periods of words
    capture_words = (code_length + 31) / 32;
    if (capture_writes_before_lock == 0 || capture_writes_before_lock % capture_words != 0)
      fail($sformatf("%0d capture buffer writes before the lock event, not a whole number of periods of %0d words",
                     capture_writes_before_lock, capture_words));
    progress($sformatf("%0d capture buffer writes before the lock event", capture_writes_before_lock));

    // One commit writes every code word once into the master store and each code copy
    code_words = (code_length + 63) / 64;
    seen = sram_writes[SRAM_MASTER] - writes_at_place[SRAM_MASTER];
    if (seen != code_words) fail($sformatf("%0d writes of the master store in the case, expected %0d", seen, code_words));
    for (p = 0; p < PARTITIONS; p++) begin
      seen = sram_writes[2 * p + 3] - writes_at_place[2 * p + 3];
      if (seen != code_words) fail($sformatf("%0d writes of the code copy of partition %0d in the case, expected %0d", seen, p, code_words));
    end

    // One replica read every 64 chips, and for each active target one code read every 64 chips and two a step
    chips = real'(steady_last - steady_first) * 2.0 * real'(top_shadow[REG_CHIP_STEP]) / 16777216.0;
    words = longint'($floor(chips / 64.0));
    steps = longint'($floor(chips / real'(code_length) / real'(top_shadow[REG_STEP_PERIODS] == 0 ? 1 : top_shadow[REG_STEP_PERIODS]))) + 1;
    seen = reads_at_steady_last[SRAM_MASTER] - reads_at_steady_first[SRAM_MASTER];
    limit = words + 2;
    if (seen > limit) fail($sformatf("%0d reads of the master store in the steady state of %0.0f chips, at most %0d", seen, chips, limit));
    progress($sformatf("master store: %0d reads in the steady state, at most %0d", seen, limit));
    for (p = 0; p < PARTITIONS; p++) begin
      seen = reads_at_steady_last[2 * p + 3] - reads_at_steady_first[2 * p + 3];
      limit = longint'($countones(enable_shadow[p])) * (words + 2 * steps + 2);
      if (seen > limit)
        fail($sformatf("%0d reads of the code copy of partition %0d in the steady state, at most %0d", seen, p, limit));
      progress($sformatf("code copy of partition %0d: %0d reads in the steady state, at most %0d", p, seen, limit));
    end
  endtask

  // Read the locked state late in the steady state, while every target is still active
  task automatic check_steady_state();
    run_to_line(steady_first > steady_last - STEADY_READS ? steady_first : steady_last - STEADY_READS);
    check_locked_state();
    if (core_cycle - adc_base >= steady_last) fail("the state reads ran past the end of the steady state");
  endtask

  // Follow STATE through acquisition: the states come in order, and each shows with its flags
  task automatic watch_acquisition(longint spacing);
    logic [31:0] value;
    logic [2:0] previous;
    logic [7:0] seen_states;
    previous = ST_IDLE;
    seen_states = 8'd0;
    while (core_cycle - adc_base < lock_cycle + spacing) begin
      run_to_line(core_cycle - adc_base + spacing);
      read_reg(REG_STATE, value);
      if (value[31:12] != 20'd0 || value[7:3] != 5'd0 || value[STATE_BIST_BIT] || value[11])
        fail($sformatf("STATE %h during acquisition", value));
      if (value[2:0] == 3'd1 || value[2:0] == 3'd7 || value[2:0] < previous)
        fail($sformatf("STATE %h after state %0d", value, previous));
      if (value[STATE_LOCKED_BIT] != (value[2:0] == ST_LOCKED))
        fail($sformatf("STATE %h: locked flag disagrees with the state", value));
      if (value[2:0] != ST_IDLE && !value[STATE_SIGNAL_BIT])
        fail($sformatf("STATE %h: acquiring without the signal present", value));
      if (value[2:0] != previous) progress($sformatf("state %0d", value[2:0]));
      previous = value[2:0];
      seen_states[previous] = 1'b1;
    end
    if (!seen_states[ST_PULLIN] || !seen_states[ST_CAPTURE] || !seen_states[ST_CHECK] || !seen_states[ST_COMMIT] || !seen_states[ST_LOCKED])
      fail($sformatf("acquisition skipped a state, states seen %b", seen_states));
  endtask

  // Clear CONTROL.run once capture has written a few words, and replay the case from idle. Nothing of the cut
  // capture may carry over, so the replay must lock when the model does.
  task automatic abort_capture();
    logic [31:0] value;
    longint written;
    longint after_idle;
    written = 0;
    while (written < CAPTURE_WORDS_BEFORE_ABORT) begin
      @(negedge core_clk);
      if (core_cycle - adc_base >= lock_cycle) fail("no capture buffer write before the model's lock");
      written = sram_writes[0] + sram_writes[1] - writes_at_place[0] - writes_at_place[1];
    end
    write_regs(REG_CONTROL, '{top_shadow[REG_CONTROL] & ~32'h1});

    // The state follows the run bit a few cycles late, so the read right behind the write may still show capture
    read_reg(REG_STATE, value);
    if (value[2:0] != ST_IDLE) begin
      progress($sformatf("STATE %h in the read right after CONTROL.run was cleared", value));
      read_reg(REG_STATE, value);
    end
    if (value[2:0] != ST_IDLE || value[STATE_LOCKED_BIT]) fail($sformatf("STATE %h after CONTROL.run was cleared in capture", value));
    progress($sformatf("CONTROL.run cleared after %0d capture buffer writes", written));

    // Stop the signal and check that capture writes stopped with the state
    dac_compare = 1'b0;
    adc_on = 1'b0;
    after_idle = sram_writes[0] + sram_writes[1];
    repeat (ABORT_SILENCE) @(negedge core_clk);
    if (sram_writes[0] + sram_writes[1] != after_idle)
      fail($sformatf("%0d capture buffer writes in idle", sram_writes[0] + sram_writes[1] - after_idle));

    write_regs(REG_CONTROL, '{top_shadow[REG_CONTROL]});
    expect_reg(REG_STATE, 32'd0, 32'hFFFF_FFFF, "STATE with CONTROL.run set again and no signal");
    place_case();
  endtask

  task automatic run_locked_case(string name, logic report_power, longint watch_spacing = 0, logic flood = 1'b0,
                                 logic abort = 1'b0);
    start_case(name);
    if (lock_cycle >= case_cycles) fail($sformatf("case %s does not lock", name));
    if (abort) abort_capture();
    if (flood) start_spare_flood();
    if (watch_spacing > 0) watch_acquisition(watch_spacing);
    check_steady_state();
    run_to_line(case_cycles);
    if (flood) stop_spare_flood();
    check_lock_events(1'b1);
    finish_compare();
    if (report_power) report_steady_window();
  endtask

  task automatic report_steady_window();
    // Close a steady state that lasts to the last line of its case
    if (steady_counted && steady_end_ns == 0.0) steady_end_ns = $realtime;
    $display("FIGURE steady_start_ns %0.3f", steady_start_ns);
    $display("FIGURE steady_end_ns %0.3f", steady_end_ns);
  endtask

  //------------------------------------------------------------------------------------------------
  // Runs

  task automatic test_workload();
    real msps;
    run_locked_case("workload", 1'b1);
    if (steady_end_ns <= steady_start_ns) fail("steady state window not measured");
    msps = 2.0 * real'(steady_valid_cycles) * 1000.0 / (steady_end_ns - steady_start_ns);
    $display("FIGURE dac_msps %0.2f", msps);
  endtask

  task automatic test_idle();
    logic [31:0] value;
    start_case("idle");

    // Let the memory hold of the reset and the drains behind it pass before counting SRAM clock edges
    repeat (64) @(negedge core_clk);
    edges_after_setup = sram_clock_edges;
    run_to_line(case_cycles - 1500);
    expect_reg(REG_STATE, 32'h0000_0000, 32'hFFFF_FFFF, "STATE without a transmission");
    expect_reg(REG_PERIODS, 32'd0, 32'hFFFF_FFFF, "PERIODS without a transmission");
    read_reg(REG_DET_LEVEL, value);
    if (value >= top_shadow[REG_DET_THRESHOLD]) fail($sformatf("DET_LEVEL %h not below DET_THRESHOLD %h", value, top_shadow[REG_DET_THRESHOLD]));
    for (int p = 0; p < PARTITIONS; p++)
      expect_reg(part_addr(p, PREG_PART_STATUS), 32'd0, 32'hFFFF_FFFF, $sformatf("PART_STATUS of partition %0d while idle", p));
    run_to_line(case_cycles);
    check_lock_events(1'b1);
    finish_compare();
    report_steady_window();

    // Expect the tracking and writer domains and every code copy gate closed in idle, register reads of the
    // partitions included. Only the frame tables may be clocked, for their entries.
    for (int k = 0; k < SRAMS && sram_checks; k++) begin
      if (k >= 3 && k % 2 == 0) continue;
      if (sram_clock_edges[k] != edges_after_setup[k])
        fail($sformatf("SRAM %0d clocked %0d times in idle", k, sram_clock_edges[k] - edges_after_setup[k]));
    end
    progress("no SRAM but the frame tables clocked in idle");

    // Expect the memory hold of the reset to open the tracking domain for 3 + 31 edges and the writer domain for
    // 3 + 15, and nothing else to open them in the whole run
    for (int k = 0; k < 3 && sram_checks; k++) begin
      if (sram_clock_edges[k] - edges_at_release[k] != ((k == SRAM_MASTER) ? 34 : 18))
        fail($sformatf("SRAM %0d clocked %0d times after the core reset in idle, expected %0d", k,
                       sram_clock_edges[k] - edges_at_release[k], (k == SRAM_MASTER) ? 34 : 18));
    end
    progress("tracking and writer domains open only for the reset's memory hold and their drains");
  endtask

  //------------------------------------------------------------------------------------------------
  // Run selection

  initial begin
    string test;
    longint start_cycle;
    if (!$value$plusargs("test=%s", test)) test = "workload";
    void'($value$plusargs("mismatch_limit=%d", mismatch_limit));
    skip_model = $test$plusargs("skip_dac_model");
    sram_checks = !$test$plusargs("no_sram_checks");
    void'($value$plusargs("core_reset_at=%d", core_reset_at));
    for (int i = 0; i < 64; i++) valid_history[i] = 1'b0;
    $display("sefton_erg_tb: test %s, core_clk period %0.3f ns", test, core_period_ns);
    case (test)
      "workload": begin
        test_workload();
        test_status_outside_lock();
      end
      "idle": test_idle();
      "partial": run_locked_case("partial", 1'b1);
      "acq32k": run_locked_case("acq32k", 1'b0, 1000);
      "delay_steps": begin
        run_locked_case("delay_steps", 1'b0, 0, 1'b1);
        test_frame_cut();
        test_period_cut();
      end
      "fast_chip": begin
        run_locked_case("fast_chip", 1'b0, 0, 1'b1);
        test_enable_before_apply();
      end
      "carrier": begin
        run_locked_case("carrier", 1'b0, 0, 1'b0, 1'b1);
        test_run_clear();
        test_check_state();
        test_loop_stop();
      end
      "short_code": begin
        run_locked_case("short_code", 1'b0);
        test_wrap_skip();
        test_step_fall();
      end
      "host_errors": test_host_errors();
      "reset_core": begin
        test_core_reset_edges();
        test_reset_core();
        test_reset_behind_code_read();
      end
      "reset_host": begin
        test_host_reset_strobes();
        test_reset_host();
      end
      "bist": begin
        test_bist();
        test_bist_status_reset();
      end
      default: fail({"unknown test ", test});
    endcase
    // A run that skipped the model comparison never passes
    if (skip_model) fail("every other check passed, but the DAC samples were not compared (+skip_dac_model)");
    if (!failed) begin
      $display("FIGURE cycles %0d", core_cycle);
      $display("BENCH PASS");
    end
    $finish;
  end

  `include "erg_tb_host.svh"
  `include "erg_tb_resets.svh"
  `include "erg_tb_reset_edges.svh"
  `include "erg_tb_bist.svh"
  `include "erg_tb_bist_reset.svh"
  `include "erg_tb_periods.svh"
  `include "erg_tb_spacing.svh"
  `include "erg_tb_partition.svh"
  `include "erg_tb_run_clear.svh"
  `include "erg_tb_loop_stop.svh"
  `include "erg_tb_period_cut.svh"
  `include "erg_tb_check_state.svh"

endmodule
