// Code wrap and frame step tests

  // Play a second locked case whose replica steps over a one-chip last word
  task automatic test_wrap_skip();
    progress("wrap_skip: sample 0 steps from chip 4095 straight into chip 0");
    u_sts.clear();
    run_locked_case("wrap_skip", 1'b0);
  endtask

  // Play a locked case and send each of its timed writes (writes.hex) at its line, then check the rest as in any
  // locked case
  task automatic run_timed_writes(string name);
    localparam int MAX_WRITES = 8;
    logic [79:0] writes [0:MAX_WRITES-1];
    longint line;
    logic [15:0] address;
    logic [31:0] value;
    int count;

    // Read the case's timed writes
    foreach (writes[i]) writes[i] = {80{1'b1}};
    $readmemh({"tests/cases/", name, "/writes.hex"}, writes);
    count = 0;
    while (count < MAX_WRITES && writes[count] != {80{1'b1}}) count++;
    if (count == 0) fail($sformatf("case %s has no timed write", name));

    u_sts.clear();
    start_case(name);
    if (lock_cycle >= case_cycles) fail($sformatf("case %s does not lock", name));
    for (int i = 0; i < count; i++) begin
      {line, address, value} = {32'd0, writes[i]};
      run_to_line(line);
      write_regs(address, '{value});
      shadow_write(address, value);
      progress($sformatf("register %h: %h sent in line %0d", address, value, line));
    end
    check_steady_state();
    run_to_line(case_cycles);
    check_lock_events(1'b1);
    finish_compare();
  endtask

  // Play a locked case whose host writes FRAME_STEPS between a seq_fetch and its seq_apply
  task automatic test_frame_cut();
    progress("frame_cut: FRAME_STEPS written between a seq_fetch and its seq_apply");
    run_timed_writes("frame_cut");
  endtask

  // Play a locked case in which a correction lowers sigma by more than sigma/48 in the cycle after a wrap, so that
  // trk_pos0 falls back within chip 0. The echoes must go on from the new positions with N = 320 and the frame
  // steps keep their count, as the model has them.
  task automatic test_step_fall();
    progress("step_fall: CHIP_STEP lowered for the correction in the cycle after a wrap");
    run_timed_writes("step_fall");
  endtask
