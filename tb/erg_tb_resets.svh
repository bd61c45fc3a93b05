// Reset runs of the Sefton-ERG testbench

  localparam string RESET_CASE = "partial";
  localparam string CORE_RESET_CASE = "workload";
  localparam int WALK_PASSES = 3;
  localparam int CORE_RESET_CYCLES = 40;
  localparam int HOST_RESET_CYCLES = 6;

  // Leave a status packet half taken and a configuration packet open
  task automatic open_traffic();
    int waited = 0;
    u_sts.set_ready_mode(READY_AFTER_ONE);
    u_cfg.push(header(OP_READ, REG_CODE_LEN), 1'b1);
    while (!u_sts.open) begin
      @(posedge host_clk);
      waited++;
      if (waited > RESPONSE_TIMEOUT) fail("no status word for the open packet");
    end
    u_cfg.push(header(OP_WRITE, part_addr(0, PREG_FT_ADDR)), 1'b0);
    u_cfg.push(ft_addr_shadow[0], 1'b0);
    u_cfg.wait_sent(RESPONSE_TIMEOUT);
    repeat (4) @(posedge host_clk);
    progress("status packet half taken and configuration packet open");
  endtask

  task automatic check_reset_registers(string what);
    shadow_reset();
    check_configured_registers(what);
    expect_reg(REG_STATE, 32'd0, 32'hFFFF_FFFF, {what, ": STATE"});
    expect_reg(REG_PERIODS, 32'd0, 32'hFFFF_FFFF, {what, ": PERIODS"});
    expect_reg(REG_DET_LEVEL, 32'd0, 32'hFFFF_FFFF, {what, ": DET_LEVEL"});
    expect_reg(REG_PROMPT, 32'd0, 32'hFFFF_FFFF, {what, ": PROMPT"});
    expect_reg(REG_MISMATCHES, 32'd0, 32'hFFFF_FFFF, {what, ": MISMATCHES"});
    for (int p = 0; p < PARTITIONS; p++)
      expect_reg(part_addr(p, PREG_PART_STATUS), 32'd0, 32'hFFFF_FFFF, $sformatf("%s: PART_STATUS of partition %0d", what, p));
  endtask

  // Give every read-write register values of its own, read all of them back, then return them to reset
  task automatic check_register_walk();
    logic [31:0] pattern;
    logic [31:0] value;
    logic [31:0] values [$];
    pattern = 32'h5EED_0001;
    for (int pass = 0; pass < WALK_PASSES; pass++) begin
      values.delete();
      for (int a = TOP_RW_FIRST; a <= TOP_RW_LAST; a++) begin
        repeat (11) pattern = lfsr_next(pattern);
        case (pass)
          0: value = 32'hFFFF_FFFF;
          1: value = pattern;
          default: value = ~pattern;
        endcase
        // Start acquisition only with the all-ones pass, whose detector threshold the silent input never reaches
        if (a == REG_CONTROL && pass != 0) value = 32'd0;
        values.push_back(value);
        shadow_write(16'(a), value);
      end
      write_regs(16'(TOP_RW_FIRST), values);
      for (int p = 0; p < PARTITIONS; p++) begin
        values.delete();
        for (int r = PREG_TARGET_ENABLE; r <= PREG_FT_HIGH; r++) begin
          repeat (11) pattern = lfsr_next(pattern);
          value = (pass == 0) ? 32'hFFFF_FFFF : pattern;
          values.push_back(value);
          shadow_write(part_addr(p, 8'(r)), value);
        end
        write_regs(part_addr(p, PREG_TARGET_ENABLE), values);
      end
      check_configured_registers($sformatf("register walk, pass %0d", pass));
    end

    // Back to the reset values
    values.delete();
    for (int a = TOP_RW_FIRST; a <= TOP_RW_LAST; a++) values.push_back(TOP_RESET[a]);
    write_regs(16'(TOP_RW_FIRST), values);
    for (int p = 0; p < PARTITIONS; p++) begin
      write_regs(part_addr(p, PREG_TARGET_ENABLE), '{32'd0, 32'd0, 32'd0, 32'd0});
      write_regs(part_addr(p, PREG_FT_ADDR), '{32'd0});
    end
    shadow_reset();
    check_configured_registers("after the register walk");
    progress("register walk checked");
  endtask

  task automatic wait_abort(longint count);
    int waited = 0;
    while (u_sts.aborts < count) begin
      @(posedge host_clk);
      waited++;
      if (waited > RESPONSE_TIMEOUT) fail("no abort word after the core reset");
    end
  endtask

  task automatic expect_no_response(string what);
    if (u_sts.responses.size() != 0)
      fail($sformatf("unexpected status packet %h %h %s", u_sts.responses[0].header, u_sts.responses[0].value, what));
  endtask

  task automatic test_reset_core();
    packet_t response;
    longint aborts_before;
    longint accepted_base;
    int open_first;
    int open_last;
    int packet_start;

    // Core reset while locked with every target active, with both streams in mid-packet
    start_case(CORE_RESET_CASE);
    run_to_line(steady_first + 200);
    check_lock_events(1'b1);
    open_traffic();
    aborts_before = u_sts.aborts;
    dac_compare = 1'b0;
    adc_on = 1'b0;
    #(core_period_ns * 0.37);
    core_rst_n = 1'b0;
    progress("core reset asserted while locked, both streams in mid-packet");

    // Close the open packet with words shaped like reads, then queue a read for the first cycle after release
    repeat (CORE_RESET_CYCLES) @(negedge core_clk);
    if (cfg_tready || sts_tvalid) fail("a stream is ready or valid during the core reset");
    u_cfg.push(header(OP_READ, REG_ID), 1'b0);
    u_cfg.push(header(OP_READ, REG_CHIP_STEP), 1'b1);
    u_cfg.push(header(OP_READ, REG_CODE_LEN), 1'b1);
    u_sts.set_ready_mode(READY_ALWAYS);
    u_sts.clear();
    release_core();
    expect_ready_soon("the core reset");
    wait_abort(aborts_before + 1);
    u_sts.next_response(response, RESPONSE_TIMEOUT);
    if (response.header != header(STS_READ, REG_CODE_LEN) || response.value != TOP_RESET[REG_CODE_LEN])
      fail($sformatf("first answer after the core reset is %h %h, expected the read of CODE_LEN at its reset value",
                     response.header, response.value));
    check_reset_registers("after the core reset");
    expect_no_response("after the core reset");
    progress("registers back at their reset values");
    check_register_walk();

    // A burst that runs past the last listed top register writes the words before the unmapped one
    send_and_expect_error('{header(OP_WRITE, REG_FRAME_STEPS), 32'h0000_0005, 32'h0000_0007, 32'h0000_0009, 32'h0000_000B}, ERR_UNMAPPED);
    expect_reg(REG_FRAME_STEPS, 32'd5, 32'hFFFF_FFFF, "FRAME_STEPS written before an unmapped word");
    expect_reg(REG_STEP_PERIODS, 32'd7, 32'hFFFF_FFFF, "STEP_PERIODS written before an unmapped word");
    expect_reg(REG_LOSS_DUMPS, TOP_RESET[REG_LOSS_DUMPS], 32'hFFFF_FFFF, "LOSS_DUMPS next to a burst");

    // Core reset in the middle of a configuration packet, then the whole case again
    open_first = -1;
    packet_start = 0;
    for (int i = 0; i < cfg_words; i++) begin
      if (cfg_mem[i][32]) begin
        if (open_first < 0 && i - packet_start >= 3) begin
          open_first = packet_start + 2;
          open_last = i;
        end
        packet_start = i + 1;
      end
    end
    if (open_first < 0) fail("the case configuration has no packet of four words or more");
    accepted_base = u_cfg.accepted;
    for (int i = 0; i < cfg_words; i++) u_cfg.push(cfg_mem[i][31:0], cfg_mem[i][32]);
    while (u_cfg.accepted - accepted_base < open_first) begin
      @(posedge host_clk);
      #1;
    end
    core_rst_n = 1'b0;
    progress($sformatf("core reset asserted after word %0d of the configuration", open_first));
    u_cfg.flush();
    for (int i = open_first; i <= open_last; i++) u_cfg.push(cfg_mem[i][31:0], cfg_mem[i][32]);
    repeat (CORE_RESET_CYCLES) @(negedge core_clk);
    shadow_reset();
    shadow_configuration();
    u_sts.clear();
    release_core();
    expect_ready_soon("the second core reset");
    send_configuration();
    place_case();
    expect_no_response("after the discarded packet");
    check_steady_state();
    run_to_line(case_cycles);
    check_lock_events(1'b1);
    finish_compare();
  endtask

  task automatic test_reset_host();
    packet_t response;
    longint aborts_before;

    // Host reset while locked, with both streams in mid-packet
    start_case(RESET_CASE);
    run_to_line(steady_first + 200);
    open_traffic();
    aborts_before = u_sts.aborts;
    #3.3;
    host_rst_n = 1'b0;
    progress("host reset asserted while locked, both streams in mid-packet");
    u_cfg.flush();
    u_cfg.push(header(OP_READ, REG_ID), 1'b1);
    u_sts.set_ready_mode(READY_ALWAYS);
    repeat (HOST_RESET_CYCLES) @(posedge host_clk);
    if (cfg_tready || sts_tvalid) fail("a stream is ready or valid during the host reset");
    release_host();
    expect_ready_soon("the host reset");

    // The decoder takes the next word as a header, and nothing of the cut packet follows
    u_sts.next_response(response, RESPONSE_TIMEOUT);
    if (response.header != header(STS_READ, REG_ID) || response.value != ID_VALUE)
      fail($sformatf("first answer after the host reset is %h %h, expected the read of ID", response.header, response.value));
    if (u_sts.aborts != aborts_before) fail("abort word after a host reset");
    check_configured_registers("after the host reset");
    expect_no_response("after the host reset");
    progress("registers kept through the host reset");

    // Tracking went on unchanged
    check_steady_state();
    run_to_line(case_cycles);
    check_lock_events(1'b1);
    finish_compare();
  endtask
