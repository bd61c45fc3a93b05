// Code wrap and frame step tests

  // Play a second locked case whose replica steps over a one-chip last word
  task automatic test_wrap_skip();
    progress("wrap_skip: sample 0 steps from chip 4095 straight into chip 0");
    u_sts.clear();
    run_locked_case("wrap_skip", 1'b0);
  endtask

  // Play a locked case whose host writes FRAME_STEPS between a seq_fetch and its seq_apply
  task automatic test_frame_cut();
    localparam int MAX_WRITES = 8;
    logic [79:0] writes [0:MAX_WRITES-1];
    longint line;
    logic [15:0] address;
    logic [31:0] value;
    int count;

    // Read the case's timed writes
    foreach (writes[i]) writes[i] = {80{1'b1}};
    $readmemh("tests/cases/frame_cut/writes.hex", writes);
    count = 0;
    while (count < MAX_WRITES && writes[count] != {80{1'b1}}) count++;
    if (count == 0) fail("case frame_cut has no timed write");

    // Send each write at its line, then check the rest as in any locked case
    progress($sformatf("frame_cut: %0d writes of FRAME_STEPS between a seq_fetch and its seq_apply", count));
    u_sts.clear();
    start_case("frame_cut");
    if (lock_cycle >= case_cycles) fail("case frame_cut does not lock");
    for (int i = 0; i < count; i++) begin
      {line, address, value} = {32'd0, writes[i]};
      run_to_line(line);
      write_regs(address, '{value});
      shadow_write(address, value);
      progress($sformatf("FRAME_STEPS %0d sent in line %0d", value, line));
    end
    check_steady_state();
    run_to_line(case_cycles);
    check_lock_events(1'b1);
    finish_compare();
  endtask
