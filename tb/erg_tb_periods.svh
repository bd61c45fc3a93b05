// Code wrap and frame step tests

  // Play a second locked case whose replica steps over a one-chip last word
  task automatic test_wrap_skip();
    progress("wrap_skip: sample 0 steps from chip 4095 straight into chip 0");
    u_sts.clear();
    run_locked_case("wrap_skip", 1'b0);
  endtask
