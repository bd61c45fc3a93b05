// Run bit cleared at the end of a dump or a check

  localparam string CLEAR_CASE = "run_clear";
  localparam int CLEAR_RESULT_LINES = 256;
  localparam int CLEAR_DUMP = 1;
  localparam int CLEAR_CHECK = 0;

  // An offset counts core cycles from the cycle of the end (the dump's last samples, or the period start that ends
  // the check) to the host edge that takes the stopping write's last word. The write takes effect a fixed time after
  // that edge, which puts it some cycles later, so the sweep starts well before the end and runs until CLEAR_AFTER
  // cycles past the first offset that reaches it.
  localparam int CLEAR_FIRST = -11;
  localparam int CLEAR_BEFORE = 3;
  localparam int CLEAR_AFTER = 30;
  localparam int CLEAR_REPLAYS = 120;
  localparam longint NO_HALF = -64'sd1000000;

  // Halves of a cycle passed over on the way to one not yet played
  localparam int CLEAR_SEARCH = 16;

  // Cycles from the stopping edge to the first register read: the write's own path and the 20 cycles in which the
  // registers may still change
  localparam int CLEAR_SETTLE = 40;

  // Cycles before the wanted one from which host or tck edges are watched, more than the send takes
  localparam int CLEAR_LEAD = 12;
  localparam int BIST_LEAD = 40;

  // Memory BIST starts, offset as above to the rising tck edge that leaves Update-DR
  localparam int BIST_STARTS = 5;
  localparam int BIST_FIRST = -5;
  localparam int BIST_STEP = 2;

  localparam int RESULT_DUMP = 1;
  localparam int RESULT_CHECK = 2;
  localparam int RESULT_PERIOD = 3;

  longint clear_dump_line [$];
  longint clear_dump_prompt [$];
  longint clear_check_line [$];
  longint clear_check_value [$];
  longint clear_period_line [$];
  longint last_word_cycle = 0;
  int stop_replays = 0;

  always @(posedge host_clk) begin
    if (cfg_tvalid && cfg_tready && cfg_tlast) last_word_cycle = core_cycle;
  end

  task automatic load_clear_results();
    logic [59:0] lines [0:CLEAR_RESULT_LINES-1];
    foreach (lines[i]) lines[i] = {60{1'b1}};
    $readmemh({"tests/cases/", CLEAR_CASE, "/results.hex"}, lines);
    foreach (lines[i]) begin
      case (lines[i][59:56])
        RESULT_DUMP: begin
          clear_dump_line.push_back(longint'(lines[i][55:24]));
          clear_dump_prompt.push_back(longint'(lines[i][23:0]));
        end
        RESULT_CHECK: begin
          clear_check_line.push_back(longint'(lines[i][55:24]));
          clear_check_value.push_back(longint'(lines[i][23:0]));
        end
        RESULT_PERIOD: clear_period_line.push_back(longint'(lines[i][55:24]));
        default: ;
      endcase
    end
    if (clear_dump_line.size() <= CLEAR_DUMP + 1 || clear_check_line.size() <= CLEAR_CHECK)
      fail($sformatf("results.hex of case %s holds %0d dumps and %0d checks", CLEAR_CASE, clear_dump_line.size(),
                     clear_check_line.size()));
    if (clear_dump_prompt[CLEAR_DUMP] == clear_dump_prompt[CLEAR_DUMP - 1])
      fail($sformatf("dumps %0d and %0d of case %s have the same |P_I|", CLEAR_DUMP - 1, CLEAR_DUMP, CLEAR_CASE));
  endtask

  // Count the model's period starts up to a case line
  function automatic longint periods_to(longint line);
    longint count = 0;
    foreach (clear_period_line[i]) if (clear_period_line[i] <= line) count++;
    return count;
  endfunction

  // Give the half core cycle that holds a time, counted from the start of a base cycle, or NO_HALF within 50 ps of
  // a core edge, where the order of the two edges is not defined
  function automatic longint half_at(real time_ns, longint base);
    real cycles;
    real into;
    cycles = (time_ns - core_edge_ns) / core_period_ns;
    into = cycles - $floor(cycles);
    if (into * core_period_ns < 0.05 || (1.0 - into) * core_period_ns < 0.05) return NO_HALF;
    return 2 * (core_cycle + longint'($floor(cycles)) - base) + (into >= 0.5 ? 1 : 0);
  endfunction

  // Send CONTROL = 0 so that the host edge that takes its last word falls in the lowest half not yet played from a
  // given one on, passing over at most CLEAR_SEARCH halves that were. The header goes out at the next falling host
  // edge and the value one host cycle later.
  task automatic send_clear(longint base, longint lowest, ref logic played [longint], output longint half);
    longint taken;
    if (u_cfg.pending() != 0) fail("configuration stream busy before a stopping write");
    do begin
      @(posedge host_clk);
      #0.001;
      half = half_at($realtime - 0.001 + 2.0 * HOST_PERIOD_NS, base);
    end while (half < lowest || (played.exists(half) && half < lowest + CLEAR_SEARCH));
    write_regs(REG_CONTROL, '{32'd0});
    u_cfg.wait_sent(RESPONSE_TIMEOUT);
    @(negedge core_clk);
    taken = last_word_cycle - base;
    if (taken != (half >>> 1)) fail($sformatf("stopping write taken at offset %0d, meant %0.1f", taken, half / 2.0));
  endtask

  // Start memory BIST with the rising tck edge that leaves Update-DR in the given cycle or a few cycles later. The
  // scan waits for a falling tck edge and leaves Update-DR five and a half tck cycles after it.
  task automatic send_bist_start(longint base, longint lowest, output longint half);
    logic [63:0] seen;
    do begin
      @(posedge tck);
      #0.001;
      half = half_at($realtime - 0.001 + 6.0 * TCK_PERIOD_NS, base);
    end while (half < lowest);
    u_jtag.scan_dr(1, 64'h1, seen);
  endtask

  // Read the registers once they have settled after a stop taken at a case line. PROMPT must hold |P_I| of the last
  // dump that ended by then or of the one after it, never a partial sum. PERIODS must count every period start by
  // then and none after the settling time. MISMATCHES and STATE[11] belong to the last check whose ending period start
  // PERIODS counts, or keep their reset values when there is none. Gives the dump that PROMPT shows.
  task automatic check_stopped(longint line, logic bist, output int shown, output longint periods);
    logic [31:0] prompt;
    logic [31:0] mismatches;
    logic [31:0] state;
    logic [31:0] counted;
    logic [31:0] expected_mismatches;
    logic expected_failed;
    int last;

    read_reg(REG_PROMPT, prompt);
    read_reg(REG_PERIODS, counted);
    read_reg(REG_MISMATCHES, mismatches);
    read_reg(REG_STATE, state);
    periods = longint'(counted);

    // Find the dump that PROMPT shows
    last = -1;
    foreach (clear_dump_line[i]) if (clear_dump_line[i] <= line) last = i;
    shown = -2;
    if (last >= 0 && longint'(prompt) == clear_dump_prompt[last]) shown = last;
    else if (last + 1 < clear_dump_line.size() && longint'(prompt) == clear_dump_prompt[last + 1]) shown = last + 1;
    if (shown == -2)
      fail($sformatf("PROMPT %h after a stop taken in line %0d: neither |P_I| %h of dump %0d nor %h of dump %0d", prompt,
                     line, 24'(last >= 0 ? clear_dump_prompt[last] : 0), last, 24'(clear_dump_prompt[last + 1]), last + 1));

    if (periods < periods_to(line) || periods > periods_to(line + CLEAR_SETTLE))
      fail($sformatf("PERIODS %0d after a stop taken in line %0d, the model starts %0d periods by then and %0d by line %0d",
                     periods, line, periods_to(line), periods_to(line + CLEAR_SETTLE), line + CLEAR_SETTLE));

    expected_mismatches = 0;
    expected_failed = 1'b0;
    foreach (clear_check_line[i]) begin
      if (periods_to(clear_check_line[i]) <= periods) begin
        expected_mismatches = 32'(clear_check_value[i][15:0]);
        expected_failed = !clear_check_value[i][16];
      end
    end
    if (mismatches != expected_mismatches || state[11] != expected_failed)
      fail($sformatf("MISMATCHES %0d and STATE %h with PERIODS %0d after a stop taken in line %0d, expected %0d mismatches and STATE[11] %b",
                     mismatches, state, periods, line, expected_mismatches, expected_failed));

    if (state[2:0] != ST_IDLE || state[STATE_LOCKED_BIT] || state[STATE_BIST_BIT] != bist)
      fail($sformatf("STATE %h after a stop taken in line %0d, expected idle%s", state, line,
                     bist ? " with BIST running" : ""));
  endtask

  // Replay the case from a core reset up to some cycles before a case line. The core is released a falling core edge
  // after a host edge or one later, and each replay starts a different number of host cycles after the last, so that
  // the host edges meet the case's cycles at every phase over the replays.
  task automatic replay_to(longint line, logic bist, int lead);
    repeat ((3 * stop_replays) % 7) @(posedge host_clk);
    start_case(CLEAR_CASE, stop_replays % 2);
    stop_replays++;
    if (bist) begin
      logic [3:0] captured;
      u_jtag.reset_by_tms();
      u_jtag.scan_ir(IR_MBIST_RUN, captured);
    end
    wait_cycle(adc_base + line - lead);
  endtask

  // Sweep the stopping edge over both halves of every cycle from CLEAR_FIRST on. The write takes effect a fixed time
  // after its edge, so an edge in each half of every cycle makes the write take effect in every cycle of the sweep,
  // whatever the phase of its path. The first half whose stop leaves the dump or the check ended must come
  // CLEAR_BEFORE or more cycles after CLEAR_FIRST, and the sweep goes on to CLEAR_AFTER cycles past it. Over the
  // halves, the dump that PROMPT shows, PERIODS and the end each change once and stay changed.
  task automatic sweep_stops(string what, longint line, logic by_check, longint needed);
    logic played [longint];
    int shown_at [longint];
    longint periods_at [longint];
    logic ended_at [longint];
    longint lowest;
    longint change;
    longint half;
    longint periods;
    int shown;
    int replays;
    logic ended;

    lowest = 2 * CLEAR_FIRST;
    change = NO_HALF;
    replays = 0;
    while (change == NO_HALF || lowest <= change + 2 * CLEAR_AFTER) begin
      replay_to(line + (lowest >>> 1), 1'b0, CLEAR_LEAD);
      send_clear(adc_base + line, lowest, played, half);
      wait_cycle(adc_base + line + (half >>> 1) + CLEAR_SETTLE);
      check_stopped(line + (half >>> 1), 1'b0, shown, periods);
      ended = by_check ? periods >= needed : shown >= needed;
      if (played.exists(half) && (shown_at[half] != shown || periods_at[half] != periods))
        fail($sformatf("%s: two stops at offset %0.1f left dumps %0d and %0d, PERIODS %0d and %0d", what, half / 2.0,
                       shown_at[half], shown, periods_at[half], periods));
      played[half] = 1'b1;
      shown_at[half] = shown;
      periods_at[half] = periods;
      ended_at[half] = ended;
      progress($sformatf("%s: stop at offset %0.1f, PROMPT of dump %0d, PERIODS %0d, %s", what, half / 2.0, shown,
                         periods, ended ? "ended" : "not ended"));

      // Every half below the lowest unplayed one is known, so the change is found there
      while (played.exists(lowest)) lowest++;
      for (longint h = 2 * CLEAR_FIRST; h < lowest && change == NO_HALF; h++) if (ended_at[h]) change = h;
      replays++;
      if (replays > CLEAR_REPLAYS) fail($sformatf("%s: offsets up to %0.1f played after %0d replays", what, lowest / 2.0,
                                                  CLEAR_REPLAYS));
    end
    if (change - 2 * CLEAR_FIRST < 2 * CLEAR_BEFORE)
      fail($sformatf("%s: ended from offset %0.1f, fewer than %0d cycles after the first offset %0d", what, change / 2.0,
                     CLEAR_BEFORE, CLEAR_FIRST));

    // Check that no later half goes back
    for (longint h = 2 * CLEAR_FIRST + 1; h < lowest; h++) begin
      if (ended_at[h] < ended_at[h - 1] || shown_at[h] < shown_at[h - 1] || periods_at[h] < periods_at[h - 1])
        fail($sformatf("%s: the stop at offset %0.1f shows dump %0d and PERIODS %0d, the one before dump %0d and PERIODS %0d",
                       what, h / 2.0, shown_at[h], periods_at[h], shown_at[h - 1], periods_at[h - 1]));
    end
    progress($sformatf("%s: %0d replays, both halves of every cycle from offset %0d to %0d, ended from offset %0.1f",
                       what, replays, CLEAR_FIRST, (lowest - 1) >>> 1, change / 2.0));
  endtask

  // Start memory BIST a few times around the end of the dump, each after a core reset that also ends the one before
  task automatic bist_stops(longint line);
    longint half;
    longint periods;
    int shown;
    int previous;
    previous = -1;
    for (int k = 0; k < BIST_STARTS; k++) begin
      replay_to(line + BIST_FIRST + BIST_STEP * k, 1'b1, BIST_LEAD);
      send_bist_start(adc_base + line, 2 * (BIST_FIRST + BIST_STEP * k), half);
      wait_cycle(adc_base + line + (half >>> 1) + CLEAR_SETTLE);
      check_stopped(line + (half >>> 1), 1'b1, shown, periods);
      if (shown < previous) fail($sformatf("memory BIST start at offset %0.1f shows dump %0d, an earlier start dump %0d",
                                           half / 2.0, shown, previous));
      previous = shown;
      progress($sformatf("memory BIST start at offset %0.1f from the end of dump %0d: PROMPT of dump %0d, PERIODS %0d",
                         half / 2.0, CLEAR_DUMP, shown, periods));
    end
  endtask

  task automatic test_run_clear();
    longint check_end;
    load_clear_results();
    check_end = clear_check_line[CLEAR_CHECK];
    progress($sformatf("run_clear: dump %0d ends in line %0d, check %0d with the period start in line %0d",
                       CLEAR_DUMP, clear_dump_line[CLEAR_DUMP], CLEAR_CHECK, check_end));
    bist_stops(clear_dump_line[CLEAR_DUMP]);
    sweep_stops($sformatf("CONTROL.run cleared at the end of dump %0d", CLEAR_DUMP), clear_dump_line[CLEAR_DUMP],
                1'b0, CLEAR_DUMP);
    sweep_stops($sformatf("CONTROL.run cleared at the end of check %0d", CLEAR_CHECK), check_end, 1'b1,
                periods_to(check_end));
  endtask
