// Host stream runs of the Sefton-ERG testbench

  localparam string HOST_CASE = "partial";
  localparam int BACKLOG_READS = 96;
  localparam int BACKLOG_HOLD = 1500;

  // Spare frame table entry: step 63 of the absent slot 3, which no target reads
  localparam logic [31:0] SPARE_ENTRY = 32'h0000_00FF;

  // Entry for the spare: a delay of 5 chips, Doppler step 256 and gain 1023, unlike any case's entry
  localparam logic [31:0] SPARE_LOW = 32'h0000_0A00;
  localparam logic [31:0] SPARE_HIGH = 32'h0000_FFC1;
  localparam int FLOOD_QUEUE = 4;

  // Rewrite the spare entry of partition 0 over and over while a case runs, so that some writes meet the
  // sequencer's reads. The entry after the spare is step 0, slot 0, so a write that lands one entry late
  // changes the echoes.
  logic spare_flood = 1'b0;
  longint spare_writes = 0;

  initial begin
    forever begin
      @(posedge host_clk);
      if (spare_flood && u_cfg.pending() < FLOOD_QUEUE) begin
        write_regs(part_addr(0, PREG_FT_ADDR), '{SPARE_ENTRY, SPARE_LOW, SPARE_HIGH});
        spare_writes++;
      end
    end
  end

  task automatic start_spare_flood();
    shadow_write(part_addr(0, PREG_FT_ADDR), SPARE_ENTRY);
    shadow_write(part_addr(0, PREG_FT_LOW), SPARE_LOW);
    shadow_write(part_addr(0, PREG_FT_HIGH), SPARE_HIGH);
    spare_writes = 0;
    spare_flood = 1'b1;
    progress("rewriting the spare frame table entry of partition 0 from now on");
  endtask

  task automatic stop_spare_flood();
    spare_flood = 1'b0;
    u_cfg.wait_sent(RESPONSE_TIMEOUT);
    progress($sformatf("spare frame table entry of partition 0 rewritten %0d times", spare_writes));
  endtask

  task automatic send_and_expect_error(logic [31:0] packet [$], logic [7:0] code);
    send_words(packet);
    expect_error(code, packet[0]);
  endtask

  task automatic check_error_packets();
    logic [31:0] value;

    // Unknown opcodes, alone and with a payload that looks like read packets
    send_and_expect_error('{32'h0000_0000}, ERR_OPCODE);
    send_and_expect_error('{32'h7F00_0001, header(OP_READ, REG_ID), header(OP_READ, REG_ID)}, ERR_OPCODE);
    expect_reg(REG_CODE_LEN, top_shadow[REG_CODE_LEN], 32'hFFFF_FFFF, "read after an unknown opcode");
    send_and_expect_error('{32'hFF12_3456}, ERR_OPCODE);
    send_and_expect_error('{32'h8200_0002, 32'h0000_0001}, ERR_OPCODE);

    // Wrong lengths
    send_and_expect_error('{header(OP_WRITE, REG_CONTROL)}, ERR_LENGTH);
    send_and_expect_error('{header(OP_READ, REG_ID), header(OP_READ, REG_CODE_LEN)}, ERR_LENGTH);
    send_and_expect_error('{header(OP_READ, part_addr(2, PREG_FT_LOW)), 32'h0000_0000, header(OP_READ, REG_ID)}, ERR_LENGTH);
    expect_reg(REG_CHIP_STEP, top_shadow[REG_CHIP_STEP], 32'hFFFF_FFFF, "read after a wrong length");

    // Unmapped addresses, for reads, writes and a burst that runs off the last partition
    send_and_expect_error('{header(OP_READ, 16'h1400)}, ERR_UNMAPPED);
    send_and_expect_error('{header(OP_READ, 16'hFFFF)}, ERR_UNMAPPED);
    send_and_expect_error('{header(OP_READ, 16'h7105)}, ERR_UNMAPPED);
    send_and_expect_error('{header(OP_READ, 16'h000D)}, ERR_UNMAPPED);
    send_and_expect_error('{header(OP_READ, 16'h0015)}, ERR_UNMAPPED);
    send_and_expect_error('{header(OP_READ, 16'h0FFF)}, ERR_UNMAPPED);
    send_and_expect_error('{header(OP_WRITE, 16'h000F), 32'h0000_0001}, ERR_UNMAPPED);
    send_and_expect_error('{header(OP_WRITE, 16'h2000), 32'h0000_0001, 32'h0000_0002}, ERR_UNMAPPED);
    send_and_expect_error('{header(OP_WRITE, 16'h13FF), 32'h0000_0000, 32'h0000_0000, 32'h0000_0000}, ERR_UNMAPPED);

    // Bits 23:16 of a header are ignored
    send_words('{32'h02A5_0000});
    begin
      packet_t response;
      u_sts.next_response(response, RESPONSE_TIMEOUT);
      if (response.header != header(STS_READ, REG_ID) || response.value != ID_VALUE)
        fail($sformatf("read with header bits 23:16 set answered by %h %h", response.header, response.value));
    end

    // Every packet got its one answer, and the registers are untouched
    read_reg(REG_ID, value);
    if (value != ID_VALUE) fail($sformatf("ID reads %h after the error packets", value));
    progress("error packets checked");
  endtask

  task automatic check_write_bursts();
    logic [31:0] values [$];

    // Writes to read-only registers are ignored
    write_regs(REG_ID, '{32'h0000_0000});
    write_regs(REG_STATE, '{32'hFFFF_FFFF, 32'h1234_5678, 32'hFFFF_FFFF});
    write_regs(part_addr(1, PREG_PART_ID), '{32'h0000_0000});
    expect_reg(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after a write");

    // Rewrite every top register in one burst with its unused bits set
    for (int a = TOP_RW_FIRST; a <= TOP_RW_LAST; a++) values.push_back(top_shadow[a] | ~TOP_MASK[a]);
    write_regs(16'(TOP_RW_FIRST), values);

    // Store the spare entry of each partition in one burst, and set the absent enable bit
    for (int p = 0; p < PARTITIONS; p++) begin
      logic [31:0] low;
      logic [31:0] high;
      low = 32'h1357_0000 ^ (32'(p) << 28) ^ 32'h0000_2468;
      high = 32'hA5A5_0000 | (32'h0000_0F0F << p);
      write_regs(part_addr(p, PREG_FT_ADDR), '{SPARE_ENTRY, low, high});
      shadow_write(part_addr(p, PREG_FT_ADDR), SPARE_ENTRY);
      shadow_write(part_addr(p, PREG_FT_LOW), low);
      shadow_write(part_addr(p, PREG_FT_HIGH), high);
      write_regs(part_addr(p, PREG_TARGET_ENABLE), '{enable_shadow[p] | ~TARGET_ENABLE_MASK});
    end
    check_configured_registers("after write bursts");
    progress("write bursts checked");
  endtask

  // Queue many reads while the status stream is held off, then take them under random stalls
  task automatic check_backpressure();
    logic [15:0] addresses [$];
    logic [31:0] expected [$];
    packet_t response;
    longint ready_low_before;
    longint stalled_before;

    for (int i = 0; i < BACKLOG_READS; i++) begin
      case (i % 4)
        0: begin addresses.push_back(REG_ID); expected.push_back(ID_VALUE); end
        1: begin addresses.push_back(16'(TOP_RW_FIRST + (i / 4) % 12)); expected.push_back(top_shadow[TOP_RW_FIRST + (i / 4) % 12]); end
        2: begin addresses.push_back(part_addr((i / 4) % 4, PREG_FT_LOW)); expected.push_back(ft_low_shadow[(i / 4) % 4]); end
        default: begin addresses.push_back(part_addr((i / 4) % 4, PREG_PART_ID)); expected.push_back(PART_ID_VALUE); end
      endcase
    end

    u_sts.set_ready_mode(READY_HOLD);
    ready_low_before = u_cfg.ready_low_cycles;
    stalled_before = u_sts.valid_stalled_cycles;
    foreach (addresses[i]) u_cfg.push(header(OP_READ, addresses[i]), 1'b1);
    repeat (BACKLOG_HOLD) @(posedge host_clk);
    if (u_cfg.pending() == 0) fail($sformatf("%0d reads all taken while the status stream was held off", BACKLOG_READS));
    if (u_cfg.ready_low_cycles - ready_low_before < BACKLOG_HOLD / 2) fail("cfg_tready stayed high while the status stream was full");
    if (u_sts.valid_stalled_cycles - stalled_before < BACKLOG_HOLD / 2) fail("sts_tvalid was not held while sts_tready was low");
    progress($sformatf("status stream held off, %0d reads still waiting on the configuration stream", u_cfg.pending()));

    u_sts.set_ready_mode(READY_STALLS);
    foreach (addresses[i]) begin
      u_sts.next_response(response, 20 * RESPONSE_TIMEOUT);
      if (response.header != header(STS_READ, addresses[i]) || response.value != expected[i])
        fail($sformatf("queued read %0d of %h answered by %h %h, expected value %h", i, addresses[i],
                       response.header, response.value, expected[i]));
    end
    progress($sformatf("%0d queued reads answered in order", BACKLOG_READS));

    // Repeat the error packets and register reads with stalls on both streams
    u_cfg.gaps = 1'b1;
    check_error_packets();
    check_configured_registers("under stalls");
    u_cfg.gaps = 1'b0;
    u_sts.set_ready_mode(READY_ALWAYS);
    progress("back-pressure checked");
  endtask

  task automatic test_host_errors();
    start_case(HOST_CASE);
    check_configured_registers("after configuration");
    check_error_packets();
    check_write_bursts();
    check_backpressure();
    check_spaced_accesses_locked();

    // The design kept tracking through all of it
    check_steady_state();
    run_to_line(case_cycles);
    check_lock_events(1'b0);
    finish_compare();

    // Repeat the spaced accesses with the partition clocks stopped between them
    stop_tracking();
    check_spaced_accesses("with CONTROL.run 0");
  endtask
