// STEP_PERIODS lowered after a period's fetch point

  localparam string CUT_CASE = "period_cut";
  localparam int CUT_MAX_WRITES = 8;
  localparam int CUT_MAX_RECORDS = 64;
  localparam int STEP_FETCH = 1;
  localparam int STEP_APPLY = 2;
  localparam int STEP_PERIOD = 3;

  // The model's seq_fetch, seq_apply and positions of line j reach the partition pins in cycle j + 5, and
  // seq_fetch must lead seq_apply there by 64 cycles
  localparam int PIN_DELAY = 5;
  localparam int FETCH_LEAD = 64;

  longint cut_fetch [$];
  longint cut_start [$];
  longint cut_read [PARTITIONS][$];
  longint cut_reads_seen [PARTITIONS];
  longint cut_taken [$];
  logic [79:0] cut_writes [$];
  logic cut_watching = 1'b0;

  // Watch every frame table read, which a partition makes only for a seq_fetch, and judge it as it comes
  always @(negedge core_clk) begin
    if (cut_watching && core_rst_n) begin
      for (int p = 0; p < PARTITIONS; p++) begin
        if (frame_table_reads(p) != cut_reads_seen[p]) begin
          cut_reads_seen[p] = frame_table_reads(p);
          cut_read[p].push_back(core_cycle - adc_base);
          judge_table_read(p, core_cycle - adc_base);
        end
      end
    end
  end

  always @(posedge host_clk) begin
    if (cut_watching && cfg_tvalid && cfg_tready && cfg_tlast) cut_taken.push_back(core_cycle - adc_base);
  end

  // A read must come in a period whose seq_fetch the model sends, no earlier than that seq_fetch at the pins, and
  // at least 64 cycles before the period start that applies it. Reads before the first period start of lock
  // belong to the period in which lock began.
  function automatic void judge_table_read(int p, longint line);
    longint first;
    longint next;
    longint fetch;
    first = -64'sd1;
    next = -64'sd1;
    foreach (cut_start[i]) begin
      if (cut_start[i] + PIN_DELAY <= line) first = cut_start[i] + PIN_DELAY;
      else if (next < 0) next = cut_start[i] + PIN_DELAY;
    end
    if (next < 0) return;
    if (next - line < FETCH_LEAD)
      fail($sformatf("frame table of partition %0d read in line %0d, %0d cycles before the period start in line %0d at the partition pins, so that seq_apply follows its seq_fetch by fewer than %0d cycles",
                     p, line, next - line, next, FETCH_LEAD));
    fetch = -64'sd1;
    foreach (cut_fetch[i]) if (cut_fetch[i] + PIN_DELAY >= first && cut_fetch[i] + PIN_DELAY < next) fetch = cut_fetch[i] + PIN_DELAY;
    if (fetch < 0)
      fail($sformatf("frame table of partition %0d read in line %0d, in the period from line %0d to %0d at the partition pins, for which the model sends no seq_fetch",
                     p, line, first, next));
    if (line < fetch)
      fail($sformatf("frame table of partition %0d read in line %0d, before the seq_fetch that reaches the pins in line %0d", p, line, fetch));
  endfunction

  task automatic load_cut_case();
    logic [79:0] lines [0:CUT_MAX_WRITES-1];
    logic [59:0] records [0:CUT_MAX_RECORDS-1];
    load_case(CUT_CASE);
    foreach (lines[i]) lines[i] = {80{1'b1}};
    $readmemh({"tests/cases/", CUT_CASE, "/writes.hex"}, lines);
    cut_writes.delete();
    foreach (lines[i]) if (lines[i] != {80{1'b1}}) cut_writes.push_back(lines[i]);
    foreach (records[i]) records[i] = {60{1'b1}};
    $readmemh({"tests/cases/", CUT_CASE, "/steps.hex"}, records);
    cut_fetch.delete();
    cut_start.delete();
    foreach (records[i]) begin
      case (records[i][59:56])
        STEP_FETCH: cut_fetch.push_back(longint'(records[i][55:24]));
        STEP_PERIOD: cut_start.push_back(longint'(records[i][55:24]));
        default: ;
      endcase
    end
    if (cut_writes.size() == 0 || cut_fetch.size() == 0 || cut_start.size() == 0)
      fail($sformatf("case %s has %0d writes, %0d seq_fetch and %0d period starts", CUT_CASE, cut_writes.size(),
                     cut_fetch.size(), cut_start.size()));
  endtask

  // Name the first period start at the partition pins after a line
  function automatic longint start_after(longint line);
    foreach (cut_start[i]) if (cut_start[i] + PIN_DELAY > line) return cut_start[i] + PIN_DELAY;
    return -64'sd1;
  endfunction

  // Play the case, sending each write at its line, and hold the frame table reads and the DAC to the model
  task automatic test_period_cut();
    longint line;
    longint start;
    logic [15:0] address;
    logic [31:0] value;
    int reads;
    string name;

    load_cut_case();
    progress($sformatf("period_cut: %0d writes of FRAME_STEPS and STEP_PERIODS while locked", cut_writes.size()));
    u_sts.clear();
    start_case(CUT_CASE);
    if (lock_cycle >= case_cycles) fail($sformatf("case %s does not lock", CUT_CASE));
    for (int p = 0; p < PARTITIONS; p++) begin
      cut_read[p].delete();
      cut_reads_seen[p] = frame_table_reads(p);
    end
    cut_taken.delete();
    cut_watching = 1'b1;

    // Send each write and report where the host took it
    foreach (cut_writes[i]) begin
      {line, address, value} = {32'd0, cut_writes[i]};
      run_to_line(line);
      write_regs(address, '{value});
      shadow_write(address, value);
    end
    u_cfg.wait_sent(RESPONSE_TIMEOUT);
    @(negedge core_clk);
    if (cut_taken.size() != cut_writes.size())
      fail($sformatf("%0d of %0d writes taken by the host", cut_taken.size(), cut_writes.size()));
    foreach (cut_writes[i]) begin
      name = cut_writes[i][47:32] == REG_FRAME_STEPS ? "FRAME_STEPS" : "STEP_PERIODS";
      start = start_after(cut_taken[i]);
      progress($sformatf("%s %0d sent in line %0d, taken in line %0d, %0d cycles before the period start in line %0d at the partition pins",
                         name, cut_writes[i][31:0], cut_writes[i][79:48], cut_taken[i], start - cut_taken[i], start));
    end

    check_steady_state();
    run_to_line(case_cycles);
    cut_watching = 1'b0;
    check_lock_events(1'b1);

    // Expect reads in every partition for each seq_fetch of the model that the case plays out
    foreach (cut_fetch[i]) begin
      start = start_after(cut_fetch[i] + PIN_DELAY);
      if (start < 0) continue;
      for (int p = 0; p < PARTITIONS; p++) begin
        reads = 0;
        foreach (cut_read[p][k]) if (cut_read[p][k] >= cut_fetch[i] + PIN_DELAY && cut_read[p][k] < start) reads++;
        if (reads == 0)
          fail($sformatf("no frame table read of partition %0d for the seq_fetch of line %0d", p, cut_fetch[i]));
      end
    end
    progress($sformatf("frame table reads for each of %0d seq_fetch, every one at least %0d cycles before its period start",
                       cut_fetch.size(), FETCH_LEAD));
    finish_compare();
  endtask
