// Clock roots, root gates and domain resets

// Any or every past value of a signal over a window of cycles, for the gate checks
`ifndef PAST_ANY_4
`define PAST_ANY_4(x, b) ($past(x, (b) + 1) || $past(x, (b) + 2) || $past(x, (b) + 3) || $past(x, (b) + 4))
`define PAST_ANY_16(x, b) (`PAST_ANY_4(x, b) || `PAST_ANY_4(x, (b) + 4) || `PAST_ANY_4(x, (b) + 8) \
                           || `PAST_ANY_4(x, (b) + 12))
`define PAST_ANY_64(x, b) (`PAST_ANY_16(x, b) || `PAST_ANY_16(x, (b) + 16) || `PAST_ANY_16(x, (b) + 32) \
                           || `PAST_ANY_16(x, (b) + 48))
`define PAST_ALL_4(x, b) ($past(x, (b) + 1) && $past(x, (b) + 2) && $past(x, (b) + 3) && $past(x, (b) + 4))
`define PAST_ALL_16(x, b) (`PAST_ALL_4(x, b) && `PAST_ALL_4(x, (b) + 4) && `PAST_ALL_4(x, (b) + 8) \
                           && `PAST_ALL_4(x, (b) + 12))
`define PAST_ALL_64(x, b) (`PAST_ALL_16(x, b) && `PAST_ALL_16(x, (b) + 16) && `PAST_ALL_16(x, (b) + 32) \
                           && `PAST_ALL_16(x, (b) + 48))
`endif

module clock_control (
  input  logic       core_clk,
  input  logic       host_clk,
  input  logic       tck,
  input  logic       core_rst_n,
  input  logic       host_rst_n,
  input  logic       trst_n,
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic [2:0] state,
  input  logic       start_pending,
  input  logic       nco_run,
  input  logic       bist_running,
  input  logic       bist_clock_enable,
  input  logic       sram_hold,
  input  logic [3:0] part_clock_request,
  output logic [3:0] part_clock_ready,
  output logic       core_root_clk,
  output logic       host_root_clk,
  output logic [3:0] part_clk,
  output logic       track_clk,
  output logic       decision_clk,
  output logic       writer_clk,
  output logic       combiner_clk,
  output logic       track_enable,
  output logic       decision_enable,
  output logic       bist_clk,
  output logic       core_reset_n,
  output logic       host_reset_n,
  output logic       tck_reset_n
);

  localparam logic [2:0] IDLE    = 3'd0;
  localparam logic [2:0] PULLIN  = 3'd2;
  localparam logic [2:0] CAPTURE = 3'd3;
  localparam logic [2:0] CHECK   = 3'd4;
  localparam logic [2:0] COMMIT  = 3'd5;
  localparam logic [2:0] LOCKED  = 3'd6;

  localparam int TRACK    = 0;
  localparam int DECISION = 1;
  localparam int WRITER   = 2;
  localparam int COMBINER = 3;

  logic       tracking;
  logic [6:0] linger;
  logic       partitions_on;
  logic [3:0] part_root_clk;
  logic [3:0] part_enable;
  logic [3:0] part_enabled_before;
  logic       bist_enable;
  logic       acquiring;
  logic       memory_test;
  logic [3:0] domain_want;
  logic [3:0] domain_enable;

  // Select tck for every root in test mode
  clock_mux u_core_mux (
    .clk0(core_clk),
    .clk1(tck),
    .select(test_mode),
    .clk(core_root_clk)
  );

  clock_mux u_host_mux (
    .clk0(host_clk),
    .clk1(tck),
    .select(test_mode),
    .clk(host_root_clk)
  );

  // Synchronize each domain reset
  reset_sync u_core_reset (
    .clk(core_root_clk),
    .rst_in_n(core_rst_n),
    .rst_n(core_reset_n)
  );

  reset_sync u_host_reset (
    .clk(host_root_clk),
    .rst_in_n(host_rst_n),
    .rst_n(host_reset_n)
  );

  reset_sync u_tck_reset (
    .clk(tck),
    .rst_in_n(trst_n),
    .rst_n(tck_reset_n)
  );

  // Keep the partitions clocked 64 cycles past commit and lock, so that the mute reaches their outputs
  assign tracking = (state == COMMIT) || (state == LOCKED);

  always_ff @(posedge core_root_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      linger <= 7'd0;
    end else if (tracking) begin
      linger <= 7'd64;
    end else if (linger != 7'd0) begin
      linger <= linger - 7'd1;
    end
  end

  assign partitions_on = tracking || (linger != 7'd0) || bist_running;

  // Gate each partition root, with its enable register beside the gate because the gate is clocked early
  for (genvar p = 0; p < 4; p++) begin : g_partition
    clock_mux u_mux (
      .clk0(core_clk),
      .clk1(tck),
      .select(test_mode),
      .clk(part_root_clk[p])
    );

    always_ff @(posedge part_root_clk[p] or negedge core_reset_n) begin
      if (!core_reset_n) begin
        part_enable[p] <= 1'b0;
        part_enabled_before[p] <= 1'b0;
        part_clock_ready[p] <= 1'b0;
      end else begin
        part_enable[p] <= partitions_on || part_clock_request[p];
        part_enabled_before[p] <= part_enable[p];
        part_clock_ready[p] <= part_enable[p] && part_enabled_before[p] && part_clock_request[p];
      end
    end

    clock_gate u_gate (
      .clk(part_root_clk[p]),
      .enable(part_enable[p]),
      .test_enable(scan_en),
      .gated_clk(part_clk[p])
    );
  end

  // Decide which core domains run
  assign acquiring   = start_pending || nco_run || (state != IDLE);
  assign memory_test = bist_running || sram_hold;

  assign domain_want[TRACK]    = acquiring || memory_test;
  assign domain_want[DECISION] = acquiring && (state != LOCKED);
  assign domain_want[WRITER]   = (state == PULLIN) || (state == CAPTURE) || (state == CHECK) || (state == COMMIT)
                                 || memory_test;
  assign domain_want[COMBINER] = partitions_on;

  // Hold each domain enable for its drain after the want falls
  // The drain outlasts every pipeline behind the gate, so a domain stops only with its registers settled.
  for (genvar d = 0; d < 4; d++) begin : g_domain
    localparam int DRAIN = (d == TRACK) ? 31 : 15;
    localparam int WIDTH = $clog2(DRAIN + 1);

    logic [WIDTH-1:0] drain;

    always_ff @(posedge core_root_clk or negedge core_reset_n) begin
      if (!core_reset_n) begin
        drain <= '0;
        domain_enable[d] <= 1'b0;
      end else begin
        domain_enable[d] <= domain_want[d] || (drain != '0);
        if (domain_want[d]) begin
          drain <= WIDTH'(DRAIN);
        end else if (drain != '0) begin
          drain <= drain - 1'b1;
        end
      end
    end
  end

  assign track_enable    = domain_enable[TRACK];
  assign decision_enable = domain_enable[DECISION];

  // Gate the core domains at the root, each beside its enable register
  clock_gate u_track_gate (
    .clk(core_root_clk),
    .enable(domain_enable[TRACK]),
    .test_enable(scan_en),
    .gated_clk(track_clk)
  );

  clock_gate u_decision_gate (
    .clk(core_root_clk),
    .enable(domain_enable[DECISION]),
    .test_enable(scan_en),
    .gated_clk(decision_clk)
  );

  clock_gate u_writer_gate (
    .clk(core_root_clk),
    .enable(domain_enable[WRITER]),
    .test_enable(scan_en),
    .gated_clk(writer_clk)
  );

  clock_gate u_combiner_gate (
    .clk(core_root_clk),
    .enable(domain_enable[COMBINER]),
    .test_enable(scan_en),
    .gated_clk(combiner_clk)
  );

  // Gate the root of the top BIST logic
  always_ff @(posedge core_root_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      bist_enable <= 1'b0;
    end else begin
      bist_enable <= bist_clock_enable;
    end
  end

  clock_gate u_bist_gate (
    .clk(core_root_clk),
    .enable(bist_enable),
    .test_enable(scan_en),
    .gated_clk(bist_clk)
  );

  // Check every root gate against the clock domain table
  // A gate is open while its enable or its test enable is high. Each enable follows its condition from the next
  // cycle and holds for the drain after the condition's last cycle, so the windows below reach back one cycle
  // more than the drain. A window that reaches back into a reset is left out. The checks use macros and not
  // nets, so that they add no logic.
`define GATE_OPEN(gate) (gate.enable || gate.test_enable)
`define ACQUIRING (start_pending || nco_run || (state != IDLE))
`define MEMORY_TEST (bist_running || sram_hold)
`define TRACKING ((state == COMMIT) || (state == LOCKED))
// Judge a reset from its second cycle, and only one that fell from high within 16 cycles: a simulation can start
// with the reset low and every register at random, and no edge then resets them
`define RESET_ACTED (!core_reset_n && $past(!core_reset_n) && `PAST_ANY_16(core_reset_n, 0) && !test_mode)

  track_gate_open: assert property (@(posedge core_root_clk) disable iff (!core_reset_n || test_mode)
    `PAST_ALL_16(core_reset_n, 0) && `PAST_ALL_16(core_reset_n, 16)
    |-> `GATE_OPEN(u_track_gate) == (`PAST_ANY_16(`ACQUIRING || `MEMORY_TEST, 0)
                                     || `PAST_ANY_16(`ACQUIRING || `MEMORY_TEST, 16) || scan_en));

  decision_gate_open: assert property (@(posedge core_root_clk) disable iff (!core_reset_n || test_mode)
    `PAST_ALL_16(core_reset_n, 0)
    |-> `GATE_OPEN(u_decision_gate) == (`PAST_ANY_16(`ACQUIRING && (state != LOCKED), 0) || scan_en));

  writer_gate_open: assert property (@(posedge core_root_clk) disable iff (!core_reset_n || test_mode)
    `PAST_ALL_16(core_reset_n, 0)
    |-> `GATE_OPEN(u_writer_gate) == (`PAST_ANY_16((state == PULLIN) || (state == CAPTURE) || (state == CHECK)
                                                   || (state == COMMIT) || `MEMORY_TEST, 0) || scan_en));

  // The combiner's condition is the partitions' 64 cycles past tracking, so its window is 80 cycles
  combiner_gate_open: assert property (@(posedge core_root_clk) disable iff (!core_reset_n || test_mode)
    `PAST_ALL_64(core_reset_n, 0) && `PAST_ALL_16(core_reset_n, 64)
    |-> `GATE_OPEN(u_combiner_gate) == (`PAST_ANY_64(`TRACKING, 0) || `PAST_ANY_16(`TRACKING, 64)
                                        || `PAST_ANY_16(bist_running, 0) || scan_en));

  for (genvar p = 0; p < 4; p++) begin : g_partition_check
    partition_gate_open: assert property (@(posedge core_root_clk) disable iff (!core_reset_n || test_mode)
      `PAST_ALL_64(core_reset_n, 0) && $past(core_reset_n, 65)
      |-> `GATE_OPEN(g_partition[p].u_gate) == (`PAST_ANY_64(`TRACKING, 0) || $past(`TRACKING, 65)
                                                || $past(bist_running) || $past(part_clock_request[p]) || scan_en));

    partition_gate_reset: assert property (@(posedge core_root_clk) `RESET_ACTED
      |-> `GATE_OPEN(g_partition[p].u_gate) == scan_en);
  end

  // Keep every domain closed through a core reset
  domain_gates_reset: assert property (@(posedge core_root_clk) `RESET_ACTED
    |-> {`GATE_OPEN(u_track_gate), `GATE_OPEN(u_decision_gate), `GATE_OPEN(u_writer_gate),
         `GATE_OPEN(u_combiner_gate)} == {4{scan_en}});

`undef GATE_OPEN
`undef ACQUIRING
`undef MEMORY_TEST
`undef TRACKING
`undef RESET_ACTED

endmodule
