// Echo partition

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

module echo_partition #(
  parameter int TARGETS = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        code_valid,
  input  logic        code_first,
  input  logic [15:0] code_data,
  input  logic        trk_valid,
  input  logic        trk_locked,
  input  logic [23:0] trk_pos0,
  input  logic [23:0] trk_pos1,
  input  logic [9:0]  trk_rho0,
  input  logic [9:0]  trk_rho1,
  input  logic        seq_fetch,
  input  logic        seq_apply,
  input  logic [5:0]  seq_step,
  input  logic        reg_wr,
  input  logic        reg_rd,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  output logic        reg_rvalid,
  output logic        echo_valid,
  output logic [15:0] echo_i0,
  output logic [15:0] echo_q0,
  output logic [15:0] echo_i1,
  output logic [15:0] echo_q1,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,
  input  logic [1:0]  wrp_mode,
  input  logic        bist_start,
  output logic        bist_done,
  output logic [1:0]  bist_fail
);

  localparam int DRAIN = 15;

  // Boundary inputs
  logic        valid_in;
  logic        locked_in;
  logic        fetch_in;
  logic        apply_in;
  logic        beat_valid_in;
  logic        beat_first_in;
  logic        write_in;
  logic        read_in;
  logic        bist_start_in;
  logic [23:0] position0_in;
  logic [23:0] position1_in;
  logic [9:0]  rho0_in;
  logic [9:0]  rho1_in;
  logic [5:0]  step_in;
  logic [15:0] beat_data_in;
  logic [7:0]  address_in;
  logic [31:0] write_data_in;

  // Input stage
  logic        valid;
  logic        locked;
  logic        fetch;
  logic        apply;
  logic        beat_valid;
  logic        beat_first;
  logic        write;
  logic        read;
  logic        bist_request;
  logic [23:0] position0;
  logic [23:0] position1;
  logic [5:0]  step;
  logic [15:0] beat_data;
  logic [7:0]  address;
  logic [31:0] write_data;

  // Clocks and their enables
  logic               root_clk;
  logic               code_clk;
  logic               frame_clk;
  logic [TARGETS-1:0] target_clk;
  logic               root_enable;
  logic               code_enable;
  logic               frame_enable;
  logic [TARGETS-1:0] target_enable_gate;
  logic [3:0]         root_drain;
  logic [1:0]         code_drain;
  logic [1:0]         frame_drain;
  logic [TARGETS-1:0][3:0] target_drain;
  logic               root_want;
  logic               code_want;
  logic               frame_want;
  logic [TARGETS-1:0] target_want;
  logic               code_on;
  logic               frame_on;
  logic [TARGETS-1:0] target_on;

  // Shared state
  logic [15:0]        code_length;
  logic [14:0]        last_chip;
  logic [8:0]         last_word;
  logic               length_known;
  logic [63:0]        word0;
  logic               code_ready;
  logic               code_busy;
  logic               frame_busy;
  logic [TARGETS-1:0] target_enable;
  logic               table_write;
  logic [7:0]         table_address;
  logic [47:0]        table_data;
  logic               table_done;
  logic               read_valid;
  logic [31:0]        read_data;
  logic [TARGETS-1:0] shadow_valid;
  logic [TARGETS-1:0][47:0] shadow_entry;
  logic [5:0]         valid_line;

  // Targets and code copy port
  logic [TARGETS-1:0]       request;
  logic [TARGETS-1:0][8:0]  request_word;
  logic [TARGETS-1:0]       grant;
  logic [TARGETS-1:0]       response_valid;
  logic [8:0]               response_word;
  logic [63:0]              response_data;
  logic [TARGETS-1:0]       target_active;
  logic [TARGETS-1:0]       target_echo_active;
  logic [TARGETS-1:0]       target_busy;
  logic [TARGETS-1:0][15:0] target_i0;
  logic [TARGETS-1:0][15:0] target_q0;
  logic [TARGETS-1:0][15:0] target_i1;
  logic [TARGETS-1:0][15:0] target_q1;

  // Sum and test
  logic        sum_valid;
  logic [15:0] sum_i0;
  logic [15:0] sum_q0;
  logic [15:0] sum_i1;
  logic [15:0] sum_q1;
  logic        bist_hold;
  logic        memory_hold;
  logic        bist_en;
  logic        bist_run;
  logic        bist_finished;
  logic [1:0]  engine_done;
  logic [1:0]  engine_fail;
  logic        code_bist_read;
  logic        code_bist_write;
  logic [8:0]  code_bist_addr;
  logic [63:0] code_bist_wdata;
  logic [63:0] code_bist_rdata;
  logic        frame_bist_read;
  logic        frame_bist_write;
  logic [7:0]  frame_bist_addr;
  logic [47:0] frame_bist_wdata;
  logic [47:0] frame_bist_rdata;

  // Register the controls every cycle and the buses when qualified
  boundary_in #(.WIDTH(9)) u_controls_in (
    .clk      (clk),
    .rst_n    (rst_n),
    .wrp_mode (wrp_mode),
    .enable   (1'b1),
    .pin      ({trk_valid, trk_locked, seq_fetch, seq_apply, code_valid, code_first, reg_wr, reg_rd, bist_start}),
    .core     ({valid_in, locked_in, fetch_in, apply_in, beat_valid_in, beat_first_in, write_in, read_in,
                bist_start_in})
  );

  boundary_in #(.WIDTH(48)) u_positions_in (
    .clk      (clk),
    .rst_n    (rst_n),
    .wrp_mode (wrp_mode),
    .enable   (trk_valid),
    .pin      ({trk_pos0, trk_pos1}),
    .core     ({position0_in, position1_in})
  );

  // The carrier's table address arrives four cycles after the positions of the same samples, when the Doppler
  // NCO of each target reads its table, so it is qualified by their valid flag four cycles on
  boundary_in #(.WIDTH(20)) u_rho_in (
    .clk      (clk),
    .rst_n    (rst_n),
    .wrp_mode (wrp_mode),
    .enable   (valid_line[1]),
    .pin      ({trk_rho0, trk_rho1}),
    .core     ({rho0_in, rho1_in})
  );

  boundary_in #(.WIDTH(6)) u_step_in (
    .clk      (clk),
    .rst_n    (rst_n),
    .wrp_mode (wrp_mode),
    .enable   (seq_fetch || seq_apply),
    .pin      (seq_step),
    .core     (step_in)
  );

  boundary_in #(.WIDTH(16)) u_code_in (
    .clk      (clk),
    .rst_n    (rst_n),
    .wrp_mode (wrp_mode),
    .enable   (code_valid),
    .pin      (code_data),
    .core     (beat_data_in)
  );

  boundary_in #(.WIDTH(40)) u_register_in (
    .clk      (clk),
    .rst_n    (rst_n),
    .wrp_mode (wrp_mode),
    .enable   (reg_wr || reg_rd),
    .pin      ({reg_addr, reg_wdata}),
    .core     ({address_in, write_data_in})
  );

  // Stage the inputs once more, on the free-running clock, while the gates open behind them
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= 1'b0;
      locked <= 1'b0;
      fetch <= 1'b0;
      apply <= 1'b0;
      beat_valid <= 1'b0;
      beat_first <= 1'b0;
      write <= 1'b0;
      read <= 1'b0;
      bist_request <= 1'b0;
    end else begin
      valid <= valid_in;
      locked <= locked_in && valid_in;
      fetch <= fetch_in;
      apply <= apply_in;
      beat_valid <= beat_valid_in;
      beat_first <= beat_first_in && beat_valid_in;
      write <= write_in;
      read <= read_in;
      bist_request <= bist_start_in;
    end
  end

  always_ff @(posedge clk) begin
    if (valid_in) begin
      position0 <= position0_in;
      position1 <= position1_in;
    end
    if (fetch_in || apply_in) begin
      step <= step_in;
    end
    if (beat_valid_in) begin
      beat_data <= beat_data_in;
    end
    if (write_in || read_in) begin
      address <= address_in;
      write_data <= write_data_in;
    end
  end

  // Decide each gate one cycle ahead from the first input stage and the busy flags
  always_comb begin
    for (int k = 0; k < TARGETS; k++) begin
      target_want[k] = target_active[k] || target_busy[k] || fetch_in
                       || (target_enable[k] && locked_in && valid_in && code_ready);
    end
  end

  assign code_want = beat_valid_in || beat_valid || code_busy || (|request) || bist_request || bist_hold;
  assign frame_want = fetch_in || fetch || frame_busy || table_write || bist_request || bist_hold;
  assign root_want = valid_in || beat_valid_in || write_in || read_in || apply_in || bist_start_in
                     || code_want || frame_want || (|target_want);

  // Keep each enable register beside its gate, because the gates are clocked early
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      root_enable <= 1'b0;
      root_drain <= '0;
      code_enable <= 1'b0;
      code_drain <= '0;
      frame_enable <= 1'b0;
      frame_drain <= '0;
    end else begin
      root_enable <= root_want || (root_drain != '0);
      code_enable <= code_want || (code_drain != '0);
      frame_enable <= frame_want || (frame_drain != '0);
      if (root_want) begin
        root_drain <= 4'(DRAIN);
      end else if (root_drain != '0) begin
        root_drain <= root_drain - 4'd1;
      end
      if (code_want) begin
        code_drain <= 2'd3;
      end else if (code_drain != '0) begin
        code_drain <= code_drain - 2'd1;
      end
      if (frame_want) begin
        frame_drain <= 2'd3;
      end else if (frame_drain != '0) begin
        frame_drain <= frame_drain - 2'd1;
      end
    end
  end

  for (genvar k = 0; k < TARGETS; k++) begin : g_target_enable
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        target_enable_gate[k] <= 1'b0;
        target_drain[k] <= '0;
      end else begin
        target_enable_gate[k] <= target_want[k] || (target_drain[k] != '0);
        if (target_want[k]) begin
          target_drain[k] <= 4'(DRAIN);
        end else if (target_drain[k] != '0) begin
          target_drain[k] <= target_drain[k] - 4'd1;
        end
      end
    end
  end

  clock_gate u_root_gate (
    .clk         (clk),
    .enable      (root_enable),
    .test_enable (scan_en),
    .gated_clk   (root_clk)
  );

  clock_gate u_code_gate (
    .clk         (root_clk),
    .enable      (code_enable),
    .test_enable (scan_en),
    .gated_clk   (code_clk)
  );

  clock_gate u_frame_gate (
    .clk         (root_clk),
    .enable      (frame_enable),
    .test_enable (scan_en),
    .gated_clk   (frame_clk)
  );

  assign code_on = root_enable && code_enable;
  assign frame_on = root_enable && frame_enable;

  // Measure the code length and register the host bus
  period_monitor u_period (
    .clk          (root_clk),
    .rst_n        (rst_n),
    .valid        (valid),
    .code_first   (beat_first),
    .position0    (position0),
    .position1    (position1),
    .code_length  (code_length),
    .last_chip    (last_chip),
    .last_word    (last_word),
    .length_known (length_known)
  );

  partition_registers #(.TARGETS(TARGETS)) u_registers (
    .clk           (root_clk),
    .rst_n         (rst_n),
    .write         (write),
    .read          (read),
    .address       (address),
    .write_data    (write_data),
    .code_valid    (code_ready),
    .target_active (target_active),
    .target_enable (target_enable),
    .table_write   (table_write),
    .table_address (table_address),
    .table_data    (table_data),
    .table_done    (table_done),
    .read_valid    (read_valid),
    .read_data     (read_data)
  );

  // Keep both memories idle in scan test too, so that shifted control registers never access them
  assign memory_hold = bist_hold || test_mode;

  // Code copy and frame table
  code_copy #(.TARGETS(TARGETS)) u_code (
    .clk            (code_clk),
    .rst_n          (rst_n),
    .clock_on       (code_on),
    .beat_valid     (beat_valid),
    .beat_first     (beat_first),
    .beat_data      (beat_data),
    .last_word      (last_word),
    .length_known   (length_known),
    .request        (request),
    .request_word   (request_word),
    .target_ready   (target_on),
    .grant          (grant),
    .response_valid (response_valid),
    .response_word  (response_word),
    .response_data  (response_data),
    .word0          (word0),
    .code_valid     (code_ready),
    .busy           (code_busy),
    .hold           (memory_hold),
    .bist_en        (bist_en),
    .bist_read      (code_bist_read),
    .bist_write     (code_bist_write),
    .bist_addr      (code_bist_addr),
    .bist_wdata     (code_bist_wdata),
    .bist_rdata     (code_bist_rdata)
  );

  frame_sequencer #(.TARGETS(TARGETS)) u_sequencer (
    .clk           (frame_clk),
    .rst_n         (rst_n),
    .clock_on      (frame_on),
    .fetch         (fetch),
    .apply         (apply),
    .step          (step),
    .write_pending (table_write),
    .write_address (table_address),
    .write_data    (table_data),
    .write_done    (table_done),
    .shadow_valid  (shadow_valid),
    .shadow_entry  (shadow_entry),
    .busy          (frame_busy),
    .hold          (memory_hold),
    .bist_en       (bist_en),
    .bist_read     (frame_bist_read),
    .bist_write    (frame_bist_write),
    .bist_addr     (frame_bist_addr),
    .bist_wdata    (frame_bist_wdata),
    .bist_rdata    (frame_bist_rdata)
  );

  // Targets, each behind its own gate
  for (genvar k = 0; k < TARGETS; k++) begin : g_target
    clock_gate u_gate (
      .clk         (root_clk),
      .enable      (target_enable_gate[k]),
      .test_enable (scan_en),
      .gated_clk   (target_clk[k])
    );

    assign target_on[k] = root_enable && target_enable_gate[k];

    echo_target u_target (
      .clk            (target_clk[k]),
      .rst_n          (rst_n),
      .code_length    (code_length),
      .last_chip      (last_chip),
      .last_word      (last_word),
      .word0          (word0),
      .code_valid     (code_ready),
      .enable         (target_enable[k]),
      .locked         (locked),
      .position0      (position0),
      .position1      (position1),
      .rho0           (rho0_in),
      .rho1           (rho1_in),
      .fetch          (fetch),
      .apply_early    (apply_in),
      .apply          (apply),
      .shadow_valid   (shadow_valid[k]),
      .shadow_entry   (shadow_entry[k]),
      .request        (request[k]),
      .request_word   (request_word[k]),
      .grant          (grant[k]),
      .response_valid (response_valid[k]),
      .response_word  (response_word),
      .response_data  (response_data),
      .echo_i0        (target_i0[k]),
      .echo_q0        (target_q0[k]),
      .echo_i1        (target_i1[k]),
      .echo_q1        (target_q1[k]),
      .active         (target_active[k]),
      .echo_active    (target_echo_active[k]),
      .busy           (target_busy[k])
    );
  end

  // Delay the valid flag alongside the target pipeline, then sum
  always_ff @(posedge root_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_line <= '0;
    end else begin
      valid_line <= {valid_line[4:0], valid};
    end
  end

  target_sum #(.TARGETS(TARGETS)) u_sum (
    .clk       (root_clk),
    .rst_n     (rst_n),
    .valid     (valid_line[5]),
    .active    (target_echo_active),
    .echo_i0   (target_i0),
    .echo_q0   (target_q0),
    .echo_i1   (target_i1),
    .echo_q1   (target_q1),
    .sum_valid (sum_valid),
    .sum_i0    (sum_i0),
    .sum_q0    (sum_q0),
    .sum_i1    (sum_i1),
    .sum_q1    (sum_q1)
  );

  // Memory BIST of the code copy and the frame table
  mbist_control #(.ENGINES(2)) u_bist_control (
    .clk         (root_clk),
    .rst_n       (rst_n),
    .request     (bist_request),
    .hold        (bist_hold),
    .bist_en     (bist_en),
    .run         (bist_run),
    .engine_done (engine_done),
    .done        (bist_finished)
  );

  mbist_engine #(.ADDR_W(9), .DATA_W(64)) u_bist_code (
    .clk        (code_clk),
    .rst_n      (rst_n),
    .run        (bist_run),
    .bist_read  (code_bist_read),
    .bist_write (code_bist_write),
    .bist_addr  (code_bist_addr),
    .bist_wdata (code_bist_wdata),
    .bist_rdata (code_bist_rdata),
    .done       (engine_done[0]),
    .fail       (engine_fail[0])
  );

  mbist_engine #(.ADDR_W(8), .DATA_W(48)) u_bist_frame (
    .clk        (frame_clk),
    .rst_n      (rst_n),
    .run        (bist_run),
    .bist_read  (frame_bist_read),
    .bist_write (frame_bist_write),
    .bist_addr  (frame_bist_addr),
    .bist_wdata (frame_bist_wdata),
    .bist_rdata (frame_bist_rdata),
    .done       (engine_done[1]),
    .fail       (engine_fail[1])
  );

  // Boundary outputs
  boundary_out #(.WIDTH(65)) u_echo_out (
    .clk      (clk),
    .rst_n    (rst_n),
    .wrp_mode (wrp_mode),
    .enable   (sum_valid || echo_valid),
    .core     ({sum_valid, sum_i0, sum_q0, sum_i1, sum_q1}),
    .pin      ({echo_valid, echo_i0, echo_q0, echo_i1, echo_q1})
  );

  boundary_out #(.WIDTH(4)) u_status_out (
    .clk      (clk),
    .rst_n    (rst_n),
    .wrp_mode (wrp_mode),
    .enable   (1'b1),
    .core     ({read_valid, bist_finished, engine_fail}),
    .pin      ({reg_rvalid, bist_done, bist_fail})
  );

  boundary_out #(.WIDTH(32)) u_read_out (
    .clk      (clk),
    .rst_n    (rst_n),
    .wrp_mode (wrp_mode),
    .enable   (read_valid),
    .core     (read_data),
    .pin      (reg_rdata)
  );

  // Scan chains are stitched in the layout flow
  assign scan_out = '0;

  // Check every gate against the partition's gate table
  // The windows count partition clock cycles and reach back one cycle more than the drain. The partition clock
  // stops during a reset, so a window can reach back across one. The checks that a gate closes hold across a
  // reset all the same, and those that it stays open are made only where the root gate was open in every cycle
  // that the check reads, because every gate is closed in the first cycle after a reset. A target's read in flight
  // looks two cycles further back than its window, so its check needs the root gate open for 18 cycles.
  // The reset checks run on both edges of rst_n, because the partition clock stops during a reset. A check starts
  // where rst_n falls from high and is judged at the next edge, the release, so a run that starts with the reset
  // low and every register at random is judged only from its first reset that fell from high. The release is named
  // in the property because Verilator samples the new value at time 0, so a rise there can pass for a fall.
`define GATE_OPEN(gate) (gate.enable || gate.test_enable)
`define CODE_NEED (beat_valid_in || beat_valid || code_busy || (|request) || bist_request || bist_hold)
`define FRAME_NEED (fetch_in || fetch || frame_busy || table_write || bist_request || bist_hold)
`define READ_IN_FLIGHT(k) (request[k] || $past(request[k] && grant[k]) || $past(request[k] && grant[k], 2))
`define TARGET_NEED(k) (target_active[k] || `READ_IN_FLIGHT(k) || fetch_in \
                        || (target_enable[k] && valid_in && locked_in && code_ready))
`define ANY_TARGET_NEED ((|target_active) || (|request) || $past(|(request & grant)) || $past(|(request & grant), 2) \
                         || fetch_in || ((|target_enable) && valid_in && locked_in && code_ready))
`define ROOT_NEED (valid_in || beat_valid_in || write_in || read_in || fetch_in || apply_in || bist_start_in \
                   || `CODE_NEED || `FRAME_NEED || `ANY_TARGET_NEED)

  root_gate_closed: assert property (@(posedge clk) disable iff (!rst_n || test_mode)
    !`PAST_ANY_16(`ROOT_NEED, 0) && !scan_en |-> !`GATE_OPEN(u_root_gate));

  code_gate_closed: assert property (@(posedge clk) disable iff (!rst_n || test_mode)
    !`PAST_ANY_4(`CODE_NEED, 0) && !scan_en |-> !`GATE_OPEN(u_code_gate));

  code_gate_open: assert property (@(posedge clk) disable iff (!rst_n || test_mode)
    u_root_gate.enable && `PAST_ALL_4(u_root_gate.enable, 0) && `PAST_ANY_4(`CODE_NEED, 0) |-> `GATE_OPEN(u_code_gate));

  frame_gate_closed: assert property (@(posedge clk) disable iff (!rst_n || test_mode)
    !`PAST_ANY_4(`FRAME_NEED, 0) && !scan_en |-> !`GATE_OPEN(u_frame_gate));

  frame_gate_open: assert property (@(posedge clk) disable iff (!rst_n || test_mode)
    u_root_gate.enable && `PAST_ALL_4(u_root_gate.enable, 0) && `PAST_ANY_4(`FRAME_NEED, 0) |-> `GATE_OPEN(u_frame_gate));

  for (genvar k = 0; k < TARGETS; k++) begin : g_target_check
    target_gate_closed: assert property (@(posedge clk) disable iff (!rst_n || test_mode)
      !`PAST_ANY_16(`TARGET_NEED(k), 0) && !scan_en |-> !`GATE_OPEN(g_target[k].u_gate));

    target_gate_open: assert property (@(posedge clk) disable iff (!rst_n || test_mode)
      u_root_gate.enable && `PAST_ALL_16(u_root_gate.enable, 0) && $past(u_root_gate.enable, 17)
      && $past(u_root_gate.enable, 18) && `PAST_ANY_16(`TARGET_NEED(k), 0)
      |-> `GATE_OPEN(g_target[k].u_gate));

    target_gate_reset: assert property (@(edge rst_n) rst_n |=> rst_n || test_mode || !g_target[k].u_gate.enable);
  end

  // Close every gate at a reset
  gates_reset: assert property (@(edge rst_n) rst_n
    |=> rst_n || test_mode || (!u_root_gate.enable && !u_code_gate.enable && !u_frame_gate.enable));

`undef GATE_OPEN
`undef CODE_NEED
`undef FRAME_NEED
`undef READ_IN_FLIGHT
`undef TARGET_NEED
`undef ANY_TARGET_NEED
`undef ROOT_NEED

endmodule
