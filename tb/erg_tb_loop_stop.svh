// Run bit cleared around a loop correction

  localparam string LOOP_CASE = "loop_stop";
  localparam int RESULT_FROZEN = 4;

  // A stop that takes effect in cycle c takes the correction that takes effect in cycle E whole when E <= c + 2, and
  // no part of it otherwise. The echoes of the samples of cycles up to c + 4 still leave, and the DAC samples of
  // later cycles are zero. The stops aimed at lie from LOOP_SWEEP cycles before E to LOOP_SWEEP after.
  localparam int LOOP_TAKES = 2;
  localparam int LOOP_LAST_SAMPLES = 4;
  localparam int LOOP_SWEEP = 4;

  // DAC lines watched after each stop, from LOOP_LEAD before the correction's first line, and the zero lines
  // required after the last line shown
  localparam int LOOP_LEAD = 8;
  localparam int LOOP_WATCH = 48;
  localparam int LOOP_MUTED = 16;

  // Cycles from the host edge that takes the stopping word to the cycle in which the write takes effect
  localparam int LOOP_PATH_MIN = 5;
  localparam int LOOP_PATH_MAX = 8;
  localparam int LOOP_REPLAYS = 40;

  // Memory BIST starts, offset from E to the earliest rising tck edge that may leave Update-DR. The tck period is
  // 4.6 core cycles, so the starts land a few cycles apart and not in every cycle.
  localparam int LOOP_BIST_STARTS = 6;
  localparam int LOOP_BIST_FIRST = -11;
  localparam int LOOP_BIST_STEP = 2;

  logic [59:0] frozen_mem [0:MAX_CYCLES-1];
  logic [59:0] loop_seen [0:LOOP_WATCH-1];
  logic loop_watching = 1'b0;
  longint loop_watch_first = 0;
  longint loop_effect = 0;
  longint loop_dump = 0;

  // Name a time in half cycles from E
  function automatic string from_effect(longint halves);
    if (halves == 0) return "E";
    if (halves % 2 != 0) return $sformatf("E%s%0.1f", halves > 0 ? "+" : "-", (halves > 0 ? halves : -halves) / 2.0);
    return $sformatf("E%s%0d", halves > 0 ? "+" : "-", (halves > 0 ? halves : -halves) / 2);
  endfunction

  function automatic string verdict(logic taken);
    if (taken) return "taken";
    return "not taken";
  endfunction

  function automatic string other_stream(logic taken);
    if (taken) return "without it";
    return "with it";
  endfunction

  // Keep the DAC pins of the watched lines
  always @(negedge core_clk) begin
    longint line;
    line = core_cycle - adc_base;
    if (loop_watching && core_rst_n && line >= loop_watch_first && line < loop_watch_first + LOOP_WATCH)
      loop_seen[line - loop_watch_first] = dac_pins();
  end

  // Find the frozen correction and load the DAC stream of the loop frozen from its dump. The case generator picked a
  // correction whose chip step alone and carrier part alone each change a DAC line that every stop from E - 4 to
  // E + 4 shows, with the model run once with each part alone, so a stop that takes one part matches neither stream.
  task automatic load_loop_case();
    logic [59:0] lines [0:CLEAR_RESULT_LINES-1];
    load_case(LOOP_CASE);
    foreach (lines[i]) lines[i] = {60{1'b1}};
    $readmemh({"tests/cases/", LOOP_CASE, "/results.hex"}, lines);
    loop_effect = -1;
    foreach (lines[i]) begin
      if (lines[i][59:56] == RESULT_FROZEN) begin
        loop_effect = longint'(lines[i][55:24]);
        loop_dump = longint'(lines[i][23:0]);
      end
    end
    if (loop_effect < 0) fail($sformatf("results.hex of case %s names no frozen correction", LOOP_CASE));
    for (int i = 0; i < case_cycles; i++) frozen_mem[i] = {60{1'b1}};
    $readmemh({"tests/cases/", LOOP_CASE, "/frozen.hex"}, frozen_mem, 0, case_cycles - 1);
    if (frozen_mem[case_cycles - 1][59:57] != 3'd0)
      fail($sformatf("frozen.hex of case %s is shorter than %0d lines", LOOP_CASE, case_cycles));
    for (longint line = loop_effect + LATENCY - LOOP_LEAD; line < loop_effect + LATENCY; line++)
      if (frozen_mem[line] != dac_mem[line])
        fail($sformatf("frozen.hex of case %s differs from dac.hex in line %0d, before the correction", LOOP_CASE, line));
  endtask

  // Replay the case from a core reset, compare the DAC with the model up to the watched lines and watch those
  task automatic loop_replay(longint line, logic bist, int lead);
    repeat ((3 * stop_replays) % 7) @(posedge host_clk);
    start_case(LOOP_CASE, stop_replays % 2);
    stop_replays++;
    loop_watch_first = loop_effect + LATENCY - LOOP_LEAD;
    compare_last = loop_watch_first - 1;
    loop_watching = 1'b1;
    if (bist) begin
      logic [3:0] captured;
      u_jtag.reset_by_tms();
      u_jtag.scan_ir(IR_MBIST_RUN, captured);
    end
    wait_cycle(adc_base + line - lead);
  endtask

  // Find the stop's cycle from the first zero DAC line, and hold the lines before it to the stream that the rule
  // gives for that cycle: the model's own if the stop takes the correction, else the frozen one
  task automatic judge_loop_stop(string what, output longint stop, output logic taken);
    logic [59:0] expected;
    logic [59:0] other;
    longint line;
    int muted;
    wait_cycle(adc_base + loop_watch_first + LOOP_WATCH);
    loop_watching = 1'b0;

    muted = -1;
    for (int i = 0; i < LOOP_WATCH && muted < 0; i++) if (loop_seen[i][55:0] == 56'd0) muted = i;
    if (muted < 0 || muted + LOOP_MUTED > LOOP_WATCH)
      fail($sformatf("%s: the DAC samples from line %0d are not zero by line %0d", what, loop_watch_first,
                     loop_watch_first + LOOP_WATCH - LOOP_MUTED));
    stop = loop_watch_first + muted - 1 - LATENCY - LOOP_LAST_SAMPLES;
    taken = loop_effect <= stop + LOOP_TAKES;

    for (int i = 0; i < muted; i++) begin
      line = loop_watch_first + i;
      expected = taken ? dac_mem[line] : frozen_mem[line];
      other = taken ? frozen_mem[line] : dac_mem[line];
      if (loop_seen[i] != expected)
        fail($sformatf("%s: stop in line %0d (%s) with the correction of dump %0d %s, DAC line %0d is %h, expected %h (%h %s)",
                       what, stop, from_effect(2 * (stop - loop_effect)), loop_dump, verdict(taken), line, loop_seen[i],
                       expected, other, other_stream(taken)));
    end
    for (int i = muted; i < muted + LOOP_MUTED; i++)
      if (loop_seen[i][55:0] != 56'd0)
        fail($sformatf("%s: stop in line %0d, DAC line %0d is %h after the zero line %0d", what, stop,
                       loop_watch_first + i, loop_seen[i], loop_watch_first + muted));
  endtask

  // Sweep the stopping host edge in half-cycle steps until the stops have covered every cycle from E - LOOP_SWEEP to
  // E + LOOP_SWEEP. The stop lies a fixed path after its edge, so its cycle may only rise with the edge.
  task automatic sweep_loop_stops();
    logic played [longint];
    logic covered [longint];
    longint stop_at [longint];
    longint lowest;
    longint half;
    longint stop;
    longint path;
    longint previous;
    longint highest;
    int replays;
    logic taken;
    string what;

    lowest = 2 * (-LOOP_SWEEP - LOOP_PATH_MAX);
    highest = lowest;
    replays = 0;
    while (covered.size() < 2 * LOOP_SWEEP + 1) begin
      loop_replay(loop_effect + (lowest >>> 1), 1'b0, CLEAR_LEAD);
      send_clear(adc_base + loop_effect, lowest, played, half);
      what = $sformatf("CONTROL.run cleared at %s", from_effect(half));
      judge_loop_stop(what, stop, taken);
      path = stop - loop_effect - (half >>> 1);
      if (path < LOOP_PATH_MIN || path > LOOP_PATH_MAX)
        fail($sformatf("%s: the DAC shows a stop in line %0d, %0d cycles after the host edge", what, stop, path));
      if (stop - loop_effect >= -LOOP_SWEEP && stop - loop_effect <= LOOP_SWEEP) covered[stop - loop_effect] = 1'b1;
      played[half] = 1'b1;
      stop_at[half] = stop;
      if (half > highest) highest = half;
      progress($sformatf("%s: stop at %s, correction of dump %0d %s, DAC as the model", what,
                         from_effect(2 * (stop - loop_effect)), loop_dump, verdict(taken)));
      while (played.exists(lowest)) lowest++;
      replays++;
      if (replays > LOOP_REPLAYS) fail($sformatf("stops around E: %0d of %0d cycles covered after %0d replays",
                                                 covered.size(), 2 * LOOP_SWEEP + 1, LOOP_REPLAYS));
    end

    // Check that no later edge stops earlier
    previous = -64'sd1000000;
    for (longint h = 2 * (-LOOP_SWEEP - LOOP_PATH_MAX); h <= highest; h++) begin
      if (!stop_at.exists(h)) continue;
      if (stop_at[h] < previous)
        fail($sformatf("stops around E: the edge at %s stops in line %0d, an earlier edge in line %0d", from_effect(h),
                       stop_at[h], previous));
      previous = stop_at[h];
    end
    progress($sformatf("stops around E: every cycle from E-%0d to E+%0d covered in %0d replays", LOOP_SWEEP, LOOP_SWEEP,
                       replays));
  endtask

  // Start memory BIST a few times near E
  task automatic loop_bist_stops();
    longint half;
    longint stop;
    logic taken;
    string what;
    for (int k = 0; k < LOOP_BIST_STARTS; k++) begin
      loop_replay(loop_effect + LOOP_BIST_FIRST + LOOP_BIST_STEP * k, 1'b1, BIST_LEAD);
      send_bist_start(adc_base + loop_effect, 2 * (LOOP_BIST_FIRST + LOOP_BIST_STEP * k), half);
      what = $sformatf("memory BIST started at %s", from_effect(half));
      judge_loop_stop(what, stop, taken);
      progress($sformatf("%s: stop at %s, correction of dump %0d %s, DAC as the model", what,
                         from_effect(2 * (stop - loop_effect)), loop_dump, verdict(taken)));
    end
  endtask

  task automatic test_loop_stop();
    load_loop_case();
    progress($sformatf("loop_stop: the correction of dump %0d takes effect in line %0d (E)", loop_dump, loop_effect));
    sweep_loop_stops();
    loop_bist_stops();
  endtask
