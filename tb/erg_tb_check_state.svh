// STATE read around the end of a check

  // The run_clear case fails every check with the same mismatch count. Raising CHECK_THRESHOLD to that count after
  // check 0 makes check 1 pass, which ends a failing check with a passing one. Clearing CONTROL.run in the commit
  // that follows and playing the case again makes its check 0 end a passing check with a failing one.
  localparam int TURN_PASS = 0;
  localparam int TURN_FAIL = 1;

  // STATE before and after each end, in check with the signal present, then commit or capture
  localparam logic [31:0] TURN_BEFORE [2] = '{32'h0000_0A04, 32'h0000_0204};
  localparam logic [31:0] TURN_AFTER [2] = '{32'h0000_0205, 32'h0000_0A03};

  // Reads are taken by host edges CHECK_READ_SPACING host cycles apart. The first round reads from CHECK_FIRST cycles
  // to CHECK_LAST cycles after the period start that ends the check, and each later round reads where the last read
  // of the old value and the first read of the new one are more than half a cycle apart.
  localparam int CHECK_FIRST = -8;
  localparam int CHECK_LAST = 40;
  localparam int CHECK_READ_SPACING = 3;
  localparam int CHECK_ROUNDS = 16;
  localparam int CHECK_STOP_AFTER = 80;

  logic turn_watching = 1'b0;
  longint turn_base = 0;
  longint turn_halves [$];

  // Reads so far of each end, by half cycle (1 for the new value), and the last half with the old value and the
  // first with the new one
  logic turn_after [2][longint];
  longint turn_low [2];
  longint turn_high [2];

  // Give the half cycle of every read taken while watching, counted from the period start that ends the check
  always @(posedge host_clk) begin
    if (turn_watching && cfg_tvalid && cfg_tready && cfg_tlast) turn_halves.push_back(half_at($realtime, turn_base));
  end

  function automatic string turn_name(int turn);
    if (turn == TURN_PASS) return "a failing check then a passing one";
    return "a passing check then a failing one";
  endfunction

  // Read STATE around one end. Without a change seen yet, reads cover the whole first span. Later, one read is
  // taken by a host edge strictly between the last read of the old value and the first of the new one, the edge
  // nearest the middle of the two of those that come next.
  task automatic read_turn(int turn, longint line);
    packet_t response;
    longint half;
    longint following;
    longint middle;
    longint wanted [$];
    int reads;
    logic wide;

    turn_base = adc_base + line;
    turn_halves.delete();
    wide = (turn_low[turn] == NO_HALF || turn_high[turn] == NO_HALF);
    wait_cycle(turn_base + CHECK_FIRST - 8);
    turn_watching = 1'b1;
    reads = 0;
    forever begin
      @(posedge host_clk);
      #0.001;
      half = half_at($realtime - 0.001 + HOST_PERIOD_NS, turn_base);
      if (half == NO_HALF) continue;
      if (wide && half > 2 * CHECK_LAST) break;
      if (!wide && half >= turn_high[turn]) break;
      if (wide ? half < 2 * CHECK_FIRST : (half <= turn_low[turn] || turn_after[turn].exists(half))) continue;
      if (!wide) begin
        middle = turn_low[turn] + turn_high[turn];
        following = half_at($realtime - 0.001 + 2.0 * HOST_PERIOD_NS, turn_base);
        if (following != NO_HALF && following < turn_high[turn] && !turn_after[turn].exists(following) &&
            (2 * following - middle) * (2 * following - middle) < (2 * half - middle) * (2 * half - middle))
          continue;
      end
      u_cfg.push(header(OP_READ, REG_STATE), 1'b1);
      wanted.push_back(half);
      reads++;
      if (!wide) break;
      repeat (CHECK_READ_SPACING - 1) @(posedge host_clk);
    end
    u_cfg.wait_sent(RESPONSE_TIMEOUT);
    @(negedge core_clk);
    turn_watching = 1'b0;
    if (turn_halves.size() != reads)
      fail($sformatf("%0d of %0d STATE reads taken around the end of %s", turn_halves.size(), reads, turn_name(turn)));

    // Judge each read by the half cycle that took it
    foreach (turn_halves[i]) begin
      u_sts.next_response(response, RESPONSE_TIMEOUT);
      if (response.header != header(STS_READ, REG_STATE))
        fail($sformatf("STATE read answered by %h %h", response.header, response.value));
      if (turn_halves[i] != wanted[i])
        fail($sformatf("STATE read taken at offset %0.1f, meant %0.1f", turn_halves[i] / 2.0, wanted[i] / 2.0));
      if (response.value != TURN_BEFORE[turn] && response.value != TURN_AFTER[turn])
        fail($sformatf("STATE reads %h at offset %0.1f from the end of %s, expected %h before the end and %h after it",
                       response.value, turn_halves[i] / 2.0, turn_name(turn), TURN_BEFORE[turn], TURN_AFTER[turn]));
      turn_after[turn][turn_halves[i]] = (response.value == TURN_AFTER[turn]);
    end

    // Check that the old value never follows the new one, and narrow the span of the change
    turn_low[turn] = NO_HALF;
    turn_high[turn] = NO_HALF;
    foreach (turn_after[turn][h]) begin
      if (!turn_after[turn][h] && (turn_low[turn] == NO_HALF || h > turn_low[turn])) turn_low[turn] = h;
      if (turn_after[turn][h] && (turn_high[turn] == NO_HALF || h < turn_high[turn])) turn_high[turn] = h;
    end
    if (turn_low[turn] != NO_HALF && turn_high[turn] != NO_HALF && turn_low[turn] > turn_high[turn])
      fail($sformatf("STATE reads %h at offset %0.1f from the end of %s, after %h at offset %0.1f", TURN_BEFORE[turn],
                     turn_low[turn] / 2.0, turn_name(turn), TURN_AFTER[turn], turn_high[turn] / 2.0));
    if (wide && (turn_low[turn] == NO_HALF || turn_high[turn] == NO_HALF))
      fail($sformatf("STATE does not change from %h to %h between offsets %0d and %0d from the end of %s",
                     TURN_BEFORE[turn], TURN_AFTER[turn], CHECK_FIRST, CHECK_LAST, turn_name(turn)));
  endtask

  // Clear CONTROL.run and the raised threshold, wait for idle, and set CONTROL.run again with the signal off
  task automatic restart_checks(logic [31:0] threshold);
    logic [31:0] value;
    int reads;
    write_regs(REG_CONTROL, '{top_shadow[REG_CONTROL] & ~32'h1});
    dac_compare = 1'b0;
    adc_on = 1'b0;
    write_regs(REG_CHECK_THRESHOLD, '{threshold});
    reads = 0;
    do begin
      read_reg(REG_STATE, value);
      reads++;
      if (reads > 8) fail($sformatf("STATE %h still not idle after CONTROL.run was cleared", value));
    end while (value[2:0] != ST_IDLE);

    // Let a whole detector window pass in silence, so that no window holding the signal starts pull-in
    repeat (DETECTOR_WINDOW + 16) @(negedge core_clk);
    write_regs(REG_CONTROL, '{top_shadow[REG_CONTROL]});
    u_cfg.wait_sent(RESPONSE_TIMEOUT);
  endtask

  function automatic string turn_span(int turn);
    if (turn_low[turn] == NO_HALF || turn_high[turn] == NO_HALF) return {"not yet read after ", turn_name(turn)};
    return $sformatf("between offsets %0.1f and %0.1f after %s", turn_low[turn] / 2.0, turn_high[turn] / 2.0,
                     turn_name(turn));
  endfunction

  // Tell whether some cycle between the last read of the old value and the first of the new one may be unread
  function automatic logic turn_open(int turn);
    return turn_low[turn] == NO_HALF || turn_high[turn] == NO_HALF || turn_high[turn] - turn_low[turn] > 1;
  endfunction

  task automatic test_check_state();
    longint failing;
    longint passing;
    logic [31:0] threshold;
    logic [31:0] mismatches;
    int round;

    if (clear_check_line.size() == 0) load_clear_results();
    failing = clear_check_line[0];
    passing = clear_check_line[1];
    mismatches = 32'(clear_check_value[1][15:0]);
    if (clear_check_value[0][16] || clear_check_value[1][16] || mismatches <= 32'(top_shadow[REG_CHECK_THRESHOLD]))
      fail($sformatf("checks 0 and 1 of case %s do not both fail", CLEAR_CASE));
    progress($sformatf("check_state: checks end with the period starts in lines %0d and %0d of case %s", failing,
                       passing, CLEAR_CASE));

    u_sts.clear();
    start_case(CLEAR_CASE);
    threshold = top_shadow[REG_CHECK_THRESHOLD];
    foreach (turn_low[t]) begin
      turn_after[t].delete();
      turn_low[t] = NO_HALF;
      turn_high[t] = NO_HALF;
    end
    round = 0;
    forever begin
      // Read around the end of a passing check then a failing one, which a restart gives
      if (round > 0) begin
        place_case();
        if (turn_open(TURN_FAIL)) read_turn(TURN_FAIL, failing);
      end
      if (!turn_open(TURN_PASS) && !turn_open(TURN_FAIL)) break;

      // Raise the threshold to the mismatch count after check 0, then read around the end of check 1
      run_to_line(failing + CHECK_LAST + 16);
      write_regs(REG_CHECK_THRESHOLD, '{mismatches});
      if (turn_open(TURN_PASS)) read_turn(TURN_PASS, passing);
      run_to_line(passing + CHECK_STOP_AFTER);
      expect_reg(REG_MISMATCHES, mismatches, 32'hFFFF_FFFF, "MISMATCHES of the passing check");
      progress($sformatf("round %0d: STATE changes %s, and %s", round, turn_span(TURN_PASS), turn_span(TURN_FAIL)));
      round++;
      if (round > CHECK_ROUNDS)
        fail($sformatf("STATE reads still leave a cycle unread around a check's end after %0d rounds", CHECK_ROUNDS));
      restart_checks(threshold);
    end
    foreach (turn_low[t])
      progress($sformatf("STATE goes from %h to %h between the reads at offsets %0.1f and %0.1f, after %s, with %0d reads",
                         TURN_BEFORE[t], TURN_AFTER[t], turn_low[t] / 2.0, turn_high[t] / 2.0, turn_name(t),
                         turn_after[t].size()));
  endtask
