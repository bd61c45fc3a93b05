// Closely spaced partition accesses

  // The gap is counted in core cycles between the host edges that take the last words of the two packets. Near
  // 20 cycles the second access reaches the partition bus as the first access's clock request ends.
  localparam int GAP_FIRST = 12;
  localparam int GAP_LAST = 27;
  localparam int HOST_SPACING_MAX = 16;
  localparam real PHASE_MARGIN_NS = 0.1;
  localparam int SPACING_SETTLE = 24;
  localparam longint SPACING_TIMEOUT = 400;

  localparam int PAIR_WRITE_WRITE = 0;
  localparam int PAIR_WRITE_READ = 1;
  localparam int PAIR_READ_READ = 2;

  longint core_edges = 0;
  real core_edge_ns = 0.0;
  longint last_word_edges [$];
  int spacing_pairs = 0;

  always @(posedge core_clk) begin
    core_edges++;
    core_edge_ns = $realtime;
  end

  // Count the core edges up to the host edge of every packet's last word
  always @(posedge host_clk) begin
    if (cfg_tvalid && cfg_tready && cfg_tlast) last_word_edges.push_back(core_edges);
  end

  // Send two packets whose last words are taken a given number of core cycles apart. The host spacing with the
  // widest window of phases is chosen, and the first packet waits for a host edge whose phase lies inside it.
  task automatic send_spaced(logic [31:0] first [$], logic [31:0] second [$], int gap);
    real period_ns;
    real span_ns;
    real low_ns;
    real high_ns;
    real best_low_ns;
    real best_high_ns;
    real phase_ns;
    int best_spacing;
    int tries;
    longint waited;

    period_ns = real'(longint'(core_period_ns * 1000.0)) / 1000.0;
    best_spacing = 0;
    best_low_ns = 0.0;
    best_high_ns = 0.0;
    for (int spacing = 1; spacing <= HOST_SPACING_MAX; spacing++) begin
      span_ns = real'(spacing + second.size()) * HOST_PERIOD_NS;
      low_ns = real'(gap) * period_ns - span_ns;
      high_ns = real'(gap + 1) * period_ns - span_ns;
      if (low_ns < 0.0) low_ns = 0.0;
      if (high_ns > period_ns) high_ns = period_ns;
      if (high_ns - low_ns > best_high_ns - best_low_ns) begin
        best_spacing = spacing;
        best_low_ns = low_ns;
        best_high_ns = high_ns;
      end
    end
    if (best_high_ns - best_low_ns < 4.0 * PHASE_MARGIN_NS)
      fail($sformatf("no host spacing gives a gap of %0d core cycles", gap));

    // Wait for the phase, with the configuration stream idle
    if (u_cfg.pending() != 0) fail("configuration stream busy before a spaced pair");
    tries = 0;
    do begin
      @(posedge host_clk);
      phase_ns = $realtime + real'(first.size()) * HOST_PERIOD_NS - core_edge_ns;
      phase_ns = phase_ns - period_ns * $floor(phase_ns / period_ns);
      tries++;
      if (tries > 200) fail($sformatf("no host edge in the phase window for a gap of %0d core cycles", gap));
    end while (phase_ns < best_low_ns + PHASE_MARGIN_NS || phase_ns >= best_high_ns - PHASE_MARGIN_NS);

    // Send both packets and check the gap that they had at the pins
    last_word_edges.delete();
    u_cfg.push_packet(first);
    repeat (first.size() + best_spacing) @(posedge host_clk);
    u_cfg.push_packet(second);
    waited = 0;
    while (last_word_edges.size() < 2) begin
      @(posedge host_clk);
      waited++;
      if (waited > SPACING_TIMEOUT) fail("the second packet of a spaced pair was not taken");
    end
    if (last_word_edges[1] - last_word_edges[0] != longint'(gap))
      fail($sformatf("packets of a spaced pair taken %0d core cycles apart, meant %0d",
                     last_word_edges[1] - last_word_edges[0], gap));
  endtask

  task automatic expect_spaced_response(logic [15:0] address, logic [31:0] expected, string what);
    packet_t response;
    longint waited;
    waited = 0;
    while (u_sts.responses.size() == 0) begin
      @(posedge host_clk);
      waited++;
      if (waited > SPACING_TIMEOUT) fail($sformatf("%s: read of %h not answered within %0d host cycles", what, address,
                                                   SPACING_TIMEOUT));
    end
    u_sts.next_response(response, 1);
    if (response.header != header(STS_READ, address) || response.value != expected)
      fail($sformatf("%s: read of %h answered by %h %h, expected value %h", what, address, response.header,
                     response.value, expected));
  endtask

  // Send one pair to partitions first and second and check that both accesses are carried out
  task automatic send_pair(int kind, int first, int second, int gap);
    logic [31:0] first_value;
    logic [31:0] second_value;
    logic [15:0] first_address;
    logic [15:0] second_address;
    string what;

    first_value = 32'((2 * spacing_pairs + 1) & 8'hFF);
    second_value = 32'((2 * spacing_pairs + 2) & 8'hFF);
    first_address = part_addr(first, PREG_FT_ADDR);
    second_address = part_addr(second, PREG_FT_ADDR);
    what = $sformatf("pair %0d (kind %0d, partitions %0d and %0d, %0d core cycles apart)", spacing_pairs, kind,
                     first, second, gap);

    case (kind)
      PAIR_WRITE_WRITE: begin
        send_spaced('{header(OP_WRITE, first_address), first_value},
                    '{header(OP_WRITE, second_address), second_value}, gap);
        shadow_write(first_address, first_value);
        shadow_write(second_address, second_value);
        u_cfg.push(header(OP_READ, second_address), 1'b1);
        expect_spaced_response(second_address, ft_addr_shadow[second], {what, ", second write"});
        if (second != first) begin
          u_cfg.push(header(OP_READ, first_address), 1'b1);
          expect_spaced_response(first_address, ft_addr_shadow[first], {what, ", first write"});
        end
      end
      PAIR_WRITE_READ: begin
        send_spaced('{header(OP_WRITE, first_address), first_value}, '{header(OP_READ, second_address)}, gap);
        shadow_write(first_address, first_value);
        expect_spaced_response(second_address, ft_addr_shadow[second], {what, ", read after the write"});
      end
      default: begin
        send_spaced('{header(OP_READ, part_addr(first, PREG_FT_LOW))}, '{header(OP_READ, second_address)}, gap);
        expect_spaced_response(part_addr(first, PREG_FT_LOW), ft_low_shadow[first], {what, ", first read"});
        expect_spaced_response(second_address, ft_addr_shadow[second], {what, ", second read"});
      end
    endcase

    // Let the partition clocks stop before the next pair
    repeat (SPACING_SETTLE) @(posedge host_clk);
    spacing_pairs++;
  endtask

  // Sweep the gap over every kind of pair, to one partition and to two, rotating over the partitions
  task automatic check_spaced_accesses(string mode);
    int first;
    int second;
    int pairs_before;
    pairs_before = spacing_pairs;
    for (int gap = GAP_FIRST; gap <= GAP_LAST; gap++) begin
      for (int kind = PAIR_WRITE_WRITE; kind <= PAIR_READ_READ; kind++) begin
        for (int other = 0; other < 2; other++) begin
          first = spacing_pairs % PARTITIONS;
          second = other ? (first + 1 + gap % 3) % PARTITIONS : first;
          send_pair(kind, first, second, gap);
        end
      end
      progress($sformatf("pairs %0d core cycles apart carried out %s", gap, mode));
    end
    progress($sformatf("%0d pairs of partition accesses %0d to %0d core cycles apart carried out %s",
                       spacing_pairs - pairs_before, GAP_FIRST, GAP_LAST, mode));
  endtask

  // Sweep the gap once while locked, with the kind of pair and the second partition taking turns
  task automatic check_spaced_accesses_locked();
    int first;
    int pairs_before;
    pairs_before = spacing_pairs;
    for (int gap = GAP_FIRST; gap <= GAP_LAST; gap++) begin
      first = spacing_pairs % PARTITIONS;
      send_pair(gap % 3, first, gap % 2 ? (first + 1 + gap % 3) % PARTITIONS : first, gap);
    end
    progress($sformatf("%0d pairs of partition accesses %0d to %0d core cycles apart carried out while locked",
                       spacing_pairs - pairs_before, GAP_FIRST, GAP_LAST));
  endtask

  // Clear CONTROL.run and wait for idle, so that partition clocks run only around accesses
  task automatic stop_tracking();
    logic [31:0] value;
    int reads;
    write_regs(REG_CONTROL, '{32'd0});
    shadow_write(REG_CONTROL, 32'd0);
    reads = 0;
    do begin
      read_reg(REG_STATE, value);
      reads++;
      if (reads > 8) fail($sformatf("STATE %h still not idle after CONTROL.run was cleared", value));
    end while (value[2:0] != ST_IDLE);

    // Wait out the 64 cycles that keep the partitions clocked after lock
    repeat (64) @(posedge host_clk);
    progress("CONTROL.run cleared and the state idle");
  endtask
