// Partition status, step and reset runs of the Sefton-ERG testbench

  localparam string READ_RESET_CASE = "workload";
  localparam longint LOCK_WAIT = 40000;
  localparam int REENABLE_ATTEMPTS = 6;
  localparam int STATUS_PERIODS = 10;

  // Cycles from the frame table reads of a seq_fetch to its seq_apply at the partition pins, beyond the chips
  // that the fetch leads by
  localparam int FETCH_READ_DELAY = 3;

  // Cycles before the seq_apply at which the first attempt hands the enables to the driver. Its four writes then
  // reach the partitions 8 cycles apart, from about 17 cycles before the apply.
  localparam int ENABLE_LEAD = 30;

  // Cycles from a read handed to the driver to the first partition clock edge that it brings. The positions start
  // from chip 0 at pull-in, so in the replayed workload case their first chip 0 reaches the partition pins 1,422
  // cycles after line 0.
  localparam int READ_CLOCK_LATENCY = 10;
  localparam int STATUS_CHIP0 = 1422;

  function automatic longint frame_table_reads(int p);
    return sram_reads[4 + 2 * p];
  endfunction

  function automatic longint code_copy_reads(int p);
    return sram_reads[3 + 2 * p];
  endfunction

  // Wait for a lock event with the given state beyond those already received
  task automatic wait_lock_event(int seen, logic [2:0] state, string what);
    longint start;
    start = core_cycle;
    while (u_sts.lock_events.size() <= seen) begin
      @(negedge core_clk);
      if (core_cycle - start > LOCK_WAIT) fail($sformatf("no lock event %s within %0d cycles", what, LOCK_WAIT));
    end
    if (u_sts.lock_events[seen].header[2:0] != state)
      fail($sformatf("lock event %h %s, expected state %0d", u_sts.lock_events[seen].header, what, state));
    progress($sformatf("lock event %h %s", u_sts.lock_events[seen].header, what));
  endtask

  //------------------------------------------------------------------------------------------------
  // Core reset right behind a code read

  // Assert the core reset in the cycle after a code copy grants a read while locked, so that the partition clock
  // stops with the read in flight, then read registers, which run the partition clocks again
  task automatic test_reset_behind_code_read();
    longint earlier [PARTITIONS];
    int hit;

    start_case(READ_RESET_CASE);
    wait_lock_event(events_at_place, ST_LOCKED, "after the case started again");
    hit = -1;
    while (hit < 0) begin
      for (int p = 0; p < PARTITIONS; p++) earlier[p] = code_copy_reads(p);
      @(posedge core_clk);
      #0.5;
      for (int p = 0; p < PARTITIONS; p++) if (hit < 0 && code_copy_reads(p) != earlier[p]) hit = p;
      if (core_cycle - adc_base > steady_first) fail("no code copy read between the lock and the steady state");
    end
    dac_compare = 1'b0;
    adc_on = 1'b0;
    core_rst_n = 1'b0;
    progress($sformatf("core reset asserted right after a code copy read of partition %0d", hit));

    repeat (CORE_RESET_CYCLES) @(negedge core_clk);
    u_sts.clear();
    release_core();
    expect_ready_soon("the core reset behind a code read");
    check_reset_registers("after the core reset behind a code read");
    expect_no_response("after the core reset behind a code read");
    progress("registers read back after the core reset behind a code read");
  endtask

  //------------------------------------------------------------------------------------------------
  // Targets enabled again just before a seq_apply

  task automatic write_enables(logic [31:0] value);
    for (int p = 0; p < PARTITIONS; p++) write_regs(part_addr(p, PREG_TARGET_ENABLE), '{value});
  endtask

  function automatic logic [3:0] active_bits(logic [31:0] status);
    return status[7:4];
  endfunction

  // Wait for the frame table reads of the next seq_fetch in partition 0, and give the cycle of its seq_apply
  task automatic next_apply(output longint apply_cycle);
    longint earlier;
    real cycles_per_chip;
    earlier = frame_table_reads(0);
    while (frame_table_reads(0) == earlier) @(negedge core_clk);
    cycles_per_chip = 8388608.0 / real'(top_shadow[REG_CHIP_STEP]);
    apply_cycle = core_cycle + longint'(128.0 * cycles_per_chip) - FETCH_READ_DELAY;
  endtask

  // Clear TARGET_ENABLE before a seq_fetch and set it again so that the writes reach the partitions a few cycles
  // before the seq_apply. The four writes follow each other, and each attempt moves them by two cycles. Every
  // target must be active again from the apply after the next.
  task automatic test_enable_before_apply();
    longint apply_cycle;
    longint send_cycle;
    logic [31:0] value;
    int muted;
    int kept;

    // Let the end of the case take lock away, then play it again without comparing
    wait_lock_event(u_sts.lock_events.size(), ST_IDLE, "after the case");
    place_case();
    dac_compare = 1'b0;
    wait_lock_event(events_at_place, ST_LOCKED, "in the replay");
    muted = 0;
    kept = 0;
    for (int attempt = 0; attempt < REENABLE_ATTEMPTS; attempt++) begin
      // Check that every target is active after a step with TARGET_ENABLE all ones
      next_apply(apply_cycle);
      wait_cycle(apply_cycle + 16);
      for (int p = 0; p < PARTITIONS; p++)
        expect_reg(part_addr(p, PREG_PART_STATUS), {24'd0, enable_shadow[p][3:0], 4'b0001}, 32'hFFFF_FFFF,
                   $sformatf("PART_STATUS of partition %0d at the step before attempt %0d", p, attempt));

      // Clear the enables before the next fetch and set them again just before its apply
      write_enables(32'd0);
      next_apply(apply_cycle);
      send_cycle = apply_cycle - ENABLE_LEAD - 2 * attempt;
      if (send_cycle <= core_cycle) fail("the seq_apply is too close to its seq_fetch to time the writes");
      wait_cycle(send_cycle);
      write_enables(32'hFFFF_FFFF);
      wait_cycle(apply_cycle + 16);
      for (int p = 0; p < PARTITIONS; p++) begin
        read_reg(part_addr(p, PREG_PART_STATUS), value);
        if (active_bits(value) == 4'd0) muted++;
        else kept++;
      end
      progress($sformatf("attempt %0d: enables sent %0d cycles before the seq_apply, %0d partitions muted so far",
                         attempt, apply_cycle - send_cycle, muted));
    end
    next_apply(apply_cycle);
    wait_cycle(apply_cycle + 16);
    for (int p = 0; p < PARTITIONS; p++)
      expect_reg(part_addr(p, PREG_PART_STATUS), {24'd0, enable_shadow[p][3:0], 4'b0001}, 32'hFFFF_FFFF,
                 $sformatf("PART_STATUS of partition %0d after the last attempt", p));
    if (muted == 0 || kept == 0)
      fail($sformatf("the writes missed the seq_apply's window: %0d partitions muted, %0d kept", muted, kept));
    progress($sformatf("targets enabled again before a seq_apply: %0d partitions muted there, %0d kept", muted, kept));
  endtask

  //------------------------------------------------------------------------------------------------
  // Code valid outside lock

  // Invert every fifth chip of the odd code periods of the case's transmission, so that every check fails
  task automatic invert_odd_periods();
    real chips_per_sample;
    real position;
    longint chip;
    for (longint line = signal_start; line < case_cycles; line++) begin
      for (int s = 0; s < 2; s++) begin
        chips_per_sample = real'(top_shadow[REG_CHIP_STEP]) / 16777216.0;
        position = real'(2 * (line - signal_start) + s) * chips_per_sample;
        chip = longint'($floor(position));
        if ((chip / code_length) % 2 == 1 && (chip % code_length) % 5 == 0) begin
          if (s == 0) adc_mem[line][47:24] = {12'(-$signed(adc_mem[line][47:36])), 12'(-$signed(adc_mem[line][35:24]))};
          else adc_mem[line][23:0] = {12'(-$signed(adc_mem[line][23:12])), 12'(-$signed(adc_mem[line][11:0]))};
        end
      end
    end
  endtask

  // After lock is lost, play the transmission again with checks that fail, and read PART_STATUS with each
  // partition clock started near a period start of the positions
  task automatic test_status_outside_lock();
    real period;
    longint target;
    int reads;

    for (int p = 0; p < PARTITIONS; p++)
      expect_reg(part_addr(p, PREG_PART_STATUS), 32'h0000_0001, 32'hFFFF_FFFF,
                 $sformatf("PART_STATUS of partition %0d after lock was lost", p));
    invert_odd_periods();
    place_case();
    dac_compare = 1'b0;
    period = real'(code_length) * 8388608.0 / real'(top_shadow[REG_CHIP_STEP]);
    reads = 0;
    for (int k = 0; k < STATUS_PERIODS; k++) begin
      // Start one partition's clock at each offset of the sweep and the other three behind it
      for (int j = 0; j < PARTITIONS; j++) begin
        target = adc_base + STATUS_CHIP0 + longint'(real'(k + 1) * period) - READ_CLOCK_LATENCY
                 + (k - STATUS_PERIODS / 2) + 12 * j;
        wait_cycle(target);
        u_cfg.push(header(OP_READ, part_addr((k + j) % PARTITIONS, PREG_PART_STATUS)), 1'b1);
      end
      for (int j = 0; j < PARTITIONS; j++) begin
        packet_t response;
        int p;
        p = (k + j) % PARTITIONS;
        u_sts.next_response(response, RESPONSE_TIMEOUT);
        if (response.header != header(STS_READ, part_addr(p, PREG_PART_STATUS)) || response.value != 32'h0000_0001)
          fail($sformatf("PART_STATUS of partition %0d read %h %h outside lock, expected 00000001", p,
                         response.header, response.value));
        reads++;
      end
      progress($sformatf("period %0d: PART_STATUS read with the first clock %0d cycles from chip 0", k,
                         k - STATUS_PERIODS / 2));
    end
    expect_reg(REG_STATE, 32'd0, 32'h0000_0100, "STATE while the checks fail");
    progress($sformatf("PART_STATUS read %0d times outside lock, code valid in every read", reads));
  endtask
