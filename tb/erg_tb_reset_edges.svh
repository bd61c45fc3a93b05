// Resets of one domain against the other domain's clock

  localparam real HOST_PATH_NS = 5.0;
  localparam real RESET_LEAD_NS = 3.0;
  localparam int EDGE_SETTLE_CYCLES = 40;
  localparam int STATUS_QUIET_CYCLES = 60;

  // Core cycles from the first core_clk edge after a write's last word enters the FIFO to the cycle in which the
  // decoder takes that word for a top register, or issues it to a stopped partition. The write strobe follows in
  // the next cycle, and host_rst_n is asserted in both.
  localparam int TOP_ISSUE_CYCLE = 3;
  localparam int PART_ISSUE_CYCLE = 8;

  // Host whose inputs arrive through a path of HOST_PATH_NS: the handshake at each host_clk edge uses the pins
  // as they stood that long after the edge before, and the host drives its outputs on the falling edge
  logic path_host = 1'b0;
  logic path_valid = 1'b0;
  logic [31:0] path_data = 32'd0;
  logic path_last = 1'b0;
  logic path_ready = 1'b1;
  logic path_handed = 1'b0;
  logic [32:0] path_words [$];
  logic [32:0] path_status [$];
  longint path_sent = 0;
  logic seen_ready = 1'b0;
  logic seen_valid = 1'b0;
  logic [31:0] seen_data = 32'd0;
  logic seen_last = 1'b0;

  always @(posedge host_clk) begin
    #(HOST_PATH_NS);
    seen_ready = cfg_tready;
    seen_valid = sts_tvalid;
    seen_data = sts_tdata;
    seen_last = sts_tlast;
  end

  // Take the handshakes as the host sees them, and check that the block sees the same words at the edge
  always @(posedge host_clk) begin
    if (path_host) begin
      path_handed = path_valid && seen_ready;
      if (path_handed) begin
        if (!cfg_tready) fail($sformatf("host hands over %h, but cfg_tready is low at the edge", path_data));
        void'(path_words.pop_front());
        path_sent++;
      end
      if (seen_valid && path_ready) begin
        if (!sts_tvalid || {sts_tlast, sts_tdata} != {seen_last, seen_data})
          fail($sformatf("host takes status word %h (last %b), but the pins hold %h (last %b, valid %b) at the edge",
                         seen_data, seen_last, sts_tdata, sts_tlast, sts_tvalid));
        path_status.push_back({seen_last, seen_data});
      end
    end
  end

  always @(negedge host_clk) begin
    if (path_host && (!path_valid || path_handed)) begin
      path_valid <= path_words.size() != 0;
      path_data <= path_words.size() != 0 ? path_words[0][31:0] : 32'd0;
      path_last <= path_words.size() != 0 ? path_words[0][32] : 1'b0;
    end
    path_handed = 1'b0;
  end

  task automatic use_path_host(logic on);
    if (on) begin
      path_words.delete();
      path_status.delete();
      path_valid = 1'b0;
      path_ready = 1'b1;
      force cfg_tvalid = path_valid;
      force cfg_tdata = path_data;
      force cfg_tlast = path_last;
      force sts_tready = path_ready;
      path_host = 1'b1;
    end else begin
      path_host = 1'b0;
      path_valid = 1'b0;
      path_data = 32'd0;
      path_last = 1'b0;
      path_ready = 1'b1;
      release cfg_tvalid;
      release cfg_tdata;
      release cfg_tlast;
      release sts_tready;
    end
  endtask

  task automatic path_push(logic [31:0] data, logic last);
    path_words.push_back({last, data});
  endtask

  // Assert core_rst_n RESET_LEAD_NS before the edge that hands over word number 'index' of the host
  task automatic core_reset_before_word(longint index, string what);
    int waited = 0;
    forever begin
      @(negedge host_clk);
      #0.1;
      if (path_valid && seen_ready && path_sent == index) break;
      waited++;
      if (waited > RESPONSE_TIMEOUT) fail($sformatf("word %0d never offered for %s", index, what));
    end
    #(HOST_PERIOD_NS / 2.0 - 0.1 - RESET_LEAD_NS);
    core_rst_n = 1'b0;
    progress($sformatf("core reset asserted %0.1f ns before %s is handed over", RESET_LEAD_NS, what));
  endtask

  // Hold the core reset, release it and wait for the host side to restart
  task automatic restart_core(string what);
    repeat (CORE_RESET_CYCLES) @(negedge core_clk);
    release_core();
    expect_ready_soon(what);
  endtask

  // Compare every status word the host took with the packets that the Resets table allows
  task automatic expect_path_status(logic [32:0] expected [$], string what);
    int waited = 0;
    while (path_status.size() < expected.size() && waited < RESPONSE_TIMEOUT) begin
      @(posedge host_clk);
      waited++;
    end
    repeat (STATUS_QUIET_CYCLES) @(posedge host_clk);
    if (path_status.size() != expected.size())
      fail($sformatf("%s: host took %0d status words, expected %0d", what, path_status.size(), expected.size()));
    foreach (expected[i]) begin
      if (path_status[i] != expected[i])
        fail($sformatf("%s: status word %0d is %h, expected %h", what, i, path_status[i], expected[i]));
    end
    path_status.delete();
    progress({what, ": the host and the block agree on every word"});
  endtask

  // Bring the block up with no case, every domain reset
  task automatic bring_up_idle();
    adc_on = 1'b0;
    dac_compare = 1'b0;
    assert_all_resets();
    repeat (8) @(posedge host_clk);
    trst_n = 1'b1;
    release_host();
    repeat (3) @(posedge host_clk);
    release_core();
    expect_ready_soon("bring-up");
    shadow_reset();
  endtask

  task automatic test_core_reset_edges();
    logic [32:0] chip_step_read [$];
    logic [32:0] expected [$];
    longint index;

    bring_up_idle();
    use_path_host(1'b1);
    chip_step_read = '{{1'b0, header(STS_READ, REG_CHIP_STEP)}, {1'b1, TOP_RESET[REG_CHIP_STEP]}};

    // Core reset just before a header: payload words shaped like read headers show a header taken as payload
    index = path_sent;
    path_push(header(OP_WRITE, REG_CAR_STEP), 1'b0);
    path_push(header(OP_READ, REG_ID), 1'b0);
    path_push(header(OP_READ, REG_ID), 1'b0);
    path_push(header(OP_READ, REG_ID), 1'b1);
    core_reset_before_word(index, "a write header");
    restart_core("a core reset before a header");
    path_push(header(OP_READ, REG_CHIP_STEP), 1'b1);
    expect_path_status(chip_step_read, "core reset before a header");

    // Core reset just before a packet's last word
    index = path_sent + 1;
    path_push(header(OP_WRITE, REG_CAR_STEP), 1'b0);
    path_push(header(OP_READ, REG_ID), 1'b1);
    core_reset_before_word(index, "a last word");
    restart_core("a core reset before a last word");
    path_push(header(OP_READ, REG_CHIP_STEP), 1'b1);
    expect_path_status(chip_step_read, "core reset before a last word");

    // Core reset just before the host takes a status packet's last word
    @(negedge host_clk);
    path_ready = 1'b0;
    path_push(header(OP_READ, REG_ID), 1'b1);
    while (!seen_valid) @(negedge host_clk);
    path_ready = 1'b1;
    @(negedge host_clk);
    path_ready = 1'b0;
    repeat (6) @(negedge host_clk);
    if (path_status.size() != 1 || !seen_valid || !seen_last) fail("read response not waiting at the status pins");
    path_ready = 1'b1;
    #(HOST_PERIOD_NS / 2.0 - RESET_LEAD_NS);
    core_rst_n = 1'b0;
    progress($sformatf("core reset asserted %0.1f ns before the host takes a status packet's last word", RESET_LEAD_NS));
    restart_core("a core reset before a status last word");
    path_push(header(OP_READ, REG_CHIP_STEP), 1'b1);
    expected = '{{1'b0, header(STS_READ, REG_ID)}, {1'b1, ID_VALUE}};
    foreach (chip_step_read[i]) expected.push_back(chip_step_read[i]);
    expect_path_status(expected, "core reset before a status last word");

    use_path_host(1'b0);
    u_sts.clear();
    progress("core resets against host_clk edges checked");
  endtask

  // Send a two-word write whose last word enters the FIFO at a host_clk edge well clear of a core_clk edge, and
  // return that edge. The driver presents the header at the next falling edge and each word is taken at once.
  task automatic send_write_clear_of_core(logic [15:0] address, logic [31:0] value, output realtime entry);
    real phase;
    longint accepted_before;
    forever begin
      @(negedge host_clk);
      #0.1;
      entry = $realtime - 0.1 + 3.5 * HOST_PERIOD_NS;
      phase = (entry - 1.3) / core_period_ns;
      phase = (phase - $floor(phase)) * core_period_ns;
      if (phase > 1.0 && phase < core_period_ns - 1.0) break;
    end
    accepted_before = u_cfg.accepted;
    write_regs(address, '{value});
    #(entry - $realtime - 1.0);
    if (u_cfg.accepted != accepted_before + 2) fail("write not taken at the planned edges");
  endtask

  // Assert host_rst_n at a fraction of core cycle 'cycle' after the FIFO entry of a write
  task automatic host_reset_in_cycle(realtime entry, int cycle, real fraction);
    #(entry - $realtime + 0.01);
    repeat (cycle) @(posedge core_clk);
    #(core_period_ns * fraction);
    host_rst_n = 1'b0;
    u_cfg.flush();
    repeat (HOST_RESET_CYCLES) @(posedge host_clk);
    release_host();
    expect_ready_soon("the host reset");
  endtask

  task automatic test_host_reset_strobes();
    realtime entry;
    logic [31:0] value;
    real fraction;

    bring_up_idle();
    value = 32'h6A11_0000;
    for (int cycle = 0; cycle < 2; cycle++) begin
      for (int point = 0; point < 4; point++) begin
        fraction = 0.1 + 0.25 * real'(point);

        // Top register write
        value = lfsr_next(value);
        send_write_clear_of_core(REG_CAR_STEP, value, entry);
        host_reset_in_cycle(entry, TOP_ISSUE_CYCLE + cycle, fraction);
        expect_reg(REG_CAR_STEP, value, TOP_MASK[REG_CAR_STEP],
                   $sformatf("CAR_STEP after a host reset %0.2f into cycle %0d of its write", fraction, TOP_ISSUE_CYCLE + cycle));

        // Partition write, with the partition clock stopped
        value = lfsr_next(value);
        repeat (EDGE_SETTLE_CYCLES) @(posedge core_clk);
        send_write_clear_of_core(part_addr(0, PREG_FT_LOW), value, entry);
        host_reset_in_cycle(entry, PART_ISSUE_CYCLE + cycle, fraction);
        expect_reg(part_addr(0, PREG_FT_LOW), value, 32'hFFFF_FFFF,
                   $sformatf("FT_LOW after a host reset %0.2f into cycle %0d of its write", fraction, PART_ISSUE_CYCLE + cycle));
        repeat (EDGE_SETTLE_CYCLES) @(posedge core_clk);
      end
    end
    expect_no_response("after the host resets");
    progress("host resets in the issue and strobe cycles of writes checked");
  endtask
