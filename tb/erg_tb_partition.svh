// Partition status, step and reset runs of the Sefton-ERG testbench

  localparam string READ_RESET_CASE = "workload";
  localparam longint LOCK_WAIT = 40000;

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
