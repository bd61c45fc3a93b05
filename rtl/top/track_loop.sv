// Code tracking loop and acquisition

module track_loop (
  input  logic               clk,
  input  logic               track_clk,
  input  logic               decision_clk,
  input  logic               rst_n,
  input  logic               decision_enable,

  // Configuration
  input  logic               control_run,
  input  logic        [15:0] code_length,
  input  logic        [23:0] chip_step,
  input  logic        [23:0] car_step,
  input  logic        [23:0] lock_threshold,
  input  logic        [15:0] loop_gains,
  input  logic        [7:0]  pullin_dumps,
  input  logic        [7:0]  loss_dumps,
  input  logic        [6:0]  frame_steps,
  input  logic        [7:0]  step_periods,

  // Front end and derotator
  input  logic               window_end,
  input  logic               det_present,
  input  logic signed [11:0] y_i0,
  input  logic signed [11:0] y_q0,
  input  logic signed [11:0] y_i1,
  input  logic signed [11:0] y_q1,
  output logic               start_pending,
  output logic               nco_run,
  output logic        [23:0] kappa,
  output logic        [23:0] adj,
  output logic               adj_strobe,

  // Partitions
  output logic               trk_valid,
  output logic               trk_locked,
  output logic        [23:0] trk_pos0,
  output logic        [23:0] trk_pos1,
  output logic               seq_fetch,
  output logic               seq_apply,
  output logic        [5:0]  seq_step,

  // Code writer
  output logic        [2:0]  state,
  output logic        [1:0]  dec_valid,
  output logic        [1:0]  dec_bit,
  output logic        [14:0] dec_index0,
  output logic        [14:0] dec_index1,
  output logic               period_start,
  input  logic               check_done,
  input  logic               check_pass,
  input  logic               commit_done,
  output logic               rep_read,
  output logic        [8:0]  rep_addr,
  input  logic        [63:0] rep_data,
  input  logic               rep_rvalid,

  // Status and test
  output logic        [23:0] prompt,
  output logic        [31:0] periods,
  output logic               check_failed,
  input  logic               bist_request,
  input  logic               bist_running
);

  localparam logic [2:0] IDLE    = 3'd0;
  localparam logic [2:0] PULLIN  = 3'd2;
  localparam logic [2:0] CAPTURE = 3'd3;
  localparam logic [2:0] CHECK   = 3'd4;
  localparam logic [2:0] COMMIT  = 3'd5;
  localparam logic [2:0] LOCKED  = 3'd6;

  // Run control, pin cycle j in cycle j
  logic               stop;
  logic               stopping;
  logic        [1:0]  stop_count;
  logic        [3:0]  stopping_delay;
  logic        [2:0]  start_count;
  logic               loss_pending;
  logic        [2:0]  run_delay;

  // Chip NCO, pin cycle j in cycle j + 4
  logic               nco_active;
  logic        [23:0] phase;
  logic        [14:0] chip;
  logic signed [16:0] chip_minus_length;
  logic               nco_period_start;
  logic               wrapped;
  logic        [23:0] step;
  logic        [1:0]  phase1_top;
  logic        [14:0] chip_one;
  logic               wrap_one;
  logic               boundary0;
  logic               boundary1;
  logic        [14:0] chip_after;
  logic               start_inside;
  logic               pin_period_start;
  logic               advanced_start;
  logic               fetch_reached;
  logic               stepper_locked;
  logic               stop_pin;
  logic               after_stop;
  logic               chip_ends;
  logic               intake_over;
  logic               take;

  // Acquisition state, pin cycle j in cycle j + 5
  logic        [2:0]  pin_state;
  logic               check_failed_decided;
  logic        [2:0]  pin_state_next;
  logic               armed;
  logic               armed_next;
  logic               capture_pending;
  logic               commit_seen;
  logic        [7:0]  dump_tally;
  logic        [8:0]  tally_next;
  logic               tally_full;
  logic               effect;

  // Stage 5 samples
  logic               sample_active;
  logic               sample_locked;
  logic        [7:0]  dump_count;
  logic signed [11:0] sample_i0;
  logic signed [11:0] sample_q0;
  logic signed [11:0] sample_i1;
  logic signed [11:0] sample_q1;
  logic               sample_boundary0;
  logic               sample_boundary1;
  logic        [14:0] sample_chip0;
  logic        [14:0] sample_chip1;
  logic               sample_half0;
  logic               sample_half1;
  logic               sample_middle0;
  logic               sample_middle1;
  logic               sample_period_start;
  logic               sample_after_stop;
  logic        [3:0]  sequence0;
  logic        [15:0] history;

  // Correlator and loop filter
  logic               preload_done;
  logic               dump_valid;
  logic signed [23:0] early;
  logic signed [23:0] prompt_i;
  logic signed [23:0] prompt_q;
  logic signed [23:0] late;
  logic               prompt_valid;
  logic               in_lock;
  logic               carrier_load;
  logic        [23:0] filter_kappa;
  logic        [23:0] filter_adj;
  logic               step_load;
  logic        [23:0] filter_step;
  logic               filter_running;

  // Stop on a cleared run bit or memory BIST
  // The loop takes no correction from the stop on, but the chip NCO runs four more cycles, so that the chip in
  // progress can take all its samples and every dump that ended by the stop closes as it would have without it.
  assign stop = !control_run || bist_request || bist_running;

  always_ff @(posedge track_clk or negedge rst_n) begin
    if (!rst_n) begin
      stopping   <= 1'b0;
      stop_count <= 2'd0;
    end else if (!nco_run) begin
      stopping   <= 1'b0;
      stop_count <= 2'd0;
    end else if (stopping) begin
      stop_count <= stop_count + 2'd1;
    end else if (stop) begin
      stopping <= 1'b1;
    end
  end

  always_ff @(posedge track_clk or negedge rst_n) begin
    if (!rst_n) begin
      stopping_delay <= 4'd0;
    end else begin
      stopping_delay <= {stopping_delay[2:0], stopping};
    end
  end

  assign filter_running = nco_run && !stopping;

  // Start pull-in eight cycles after the window that found a signal
  // The window ends at pin cycle 256w + 255 and window_end follows in 256w + 258, so nco_run rises six
  // cycles after window_end. The state of that last window cycle is the run flag three stages on.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_count <= 3'd0;
    end else if (stop || nco_run) begin
      start_count <= 3'd0;
    end else if (start_count != 3'd0) begin
      start_count <= start_count - 3'd1;
    end else if (window_end && det_present && !run_delay[2] && !nco_active) begin
      start_count <= 3'd5;
    end
  end

  assign start_pending = start_count != 3'd0;

  always_ff @(posedge track_clk or negedge rst_n) begin
    if (!rst_n) begin
      nco_run <= 1'b0;
    end else if ((stopping && stop_count == 2'd3) || (carrier_load && loss_pending)) begin
      nco_run <= 1'b0;
    end else if (start_count == 3'd1 && !stop) begin
      nco_run <= 1'b1;
    end
  end

  always_ff @(posedge track_clk or negedge rst_n) begin
    if (!rst_n) begin
      run_delay <= 3'd0;
    end else begin
      run_delay <= {run_delay[1:0], nco_run};
    end
  end

  // Present the carrier corrections with their pin cycle
  always_ff @(posedge track_clk or negedge rst_n) begin
    if (!rst_n) begin
      kappa <= 24'd0;
    end else if (!nco_run) begin
      kappa <= car_step;
    end else if (carrier_load) begin
      kappa <= filter_kappa;
    end
  end

  always_ff @(posedge track_clk or negedge rst_n) begin
    if (!rst_n) begin
      adj_strobe <= 1'b0;
    end else begin
      adj_strobe <= carrier_load && nco_run;
    end
  end

  always_ff @(posedge track_clk) begin
    if (carrier_load) begin
      adj <= filter_adj;
    end
  end

  // Chip NCO
  chip_nco u_chip_nco (
    .clk               (track_clk),
    .rst_n             (rst_n),
    .run               (run_delay[2]),
    .code_length       (code_length),
    .chip_step         (chip_step),
    .step_load         (step_load),
    .step_next         (filter_step),
    .active            (nco_active),
    .phase             (phase),
    .chip              (chip),
    .chip_minus_length (chip_minus_length),
    .period_start      (nco_period_start),
    .wrapped           (wrapped),
    .step              (step),
    .boundary0         (boundary0),
    .boundary1         (boundary1),
    .phase1_top        (phase1_top),
    .chip_one          (chip_one),
    .wrap_one          (wrap_one)
  );

  // Take the chip of sample 1 and a period start between the samples
  assign start_inside     = boundary0 && wrap_one;
  assign chip_after       = boundary0 ? chip_one : chip;
  assign pin_period_start = nco_period_start || start_inside;

  // End the intake once the chip in progress at the stop has ended
  // The stop's own cycle ends it only with a boundary after sample 1; a later cycle with either boundary.
  assign stop_pin   = stopping_delay[2] && !stopping_delay[3];
  assign after_stop = stopping_delay[3];
  assign chip_ends  = (stop_pin && boundary1) || (after_stop && (boundary0 || boundary1));
  assign take       = nco_active && !intake_over;

  always_ff @(posedge track_clk or negedge rst_n) begin
    if (!rst_n) begin
      intake_over <= 1'b0;
    end else if (!nco_active) begin
      intake_over <= 1'b0;
    end else if (take && chip_ends) begin
      intake_over <= 1'b1;
    end
  end

  // Advance the position for the partitions
  position_advance u_position_advance (
    .clk               (track_clk),
    .rst_n             (rst_n),
    .active            (nco_active),
    .phase             (phase),
    .chip              (chip),
    .chip_minus_length (chip_minus_length),
    .wrapped           (wrapped),
    .step              (step),
    .period_start      (advanced_start),
    .fetch_reached     (fetch_reached),
    .trk_pos0          (trk_pos0),
    .trk_pos1          (trk_pos1)
  );

  // Step the frame table
  // The stepper sees lock one cycle late. That is safe because the advanced stream is dozens of chips into
  // its period when lock begins, so no step event can fall in the first locked cycle.
  assign stepper_locked = pin_state == LOCKED && nco_active;

  frame_stepper u_frame_stepper (
    .clk           (track_clk),
    .rst_n         (rst_n),
    .locked        (stepper_locked),
    .period_start  (advanced_start),
    .fetch_reached (fetch_reached),
    .frame_steps   (frame_steps),
    .step_periods  (step_periods),
    .seq_fetch     (seq_fetch),
    .seq_apply     (seq_apply),
    .seq_step      (seq_step)
  );

  // Acquisition states
  // Dump results change the state in the cycle where their correction takes effect, and code periods
  // change it in the cycle that holds the first sample of chip 0. A check ends with its mismatch count,
  // which the code writer returns a few cycles after the period start.
  always_comb begin
    pin_state_next = pin_state;
    armed_next     = armed;
    if (!nco_active) begin
      pin_state_next = IDLE;
    end else if (pin_state == IDLE) begin
      pin_state_next = PULLIN;
    end else if (after_stop) begin
      pin_state_next = pin_state;
    end else begin
      if (effect && capture_pending && pin_state == PULLIN) begin
        pin_state_next = CAPTURE;
        armed_next     = 1'b0;
      end
      case (pin_state_next)
        CAPTURE: begin
          if (pin_period_start) begin
            if (armed_next) begin
              pin_state_next = CHECK;
            end else begin
              armed_next = 1'b1;
            end
          end
        end
        CHECK: begin
          if (check_done) begin
            pin_state_next = check_pass ? COMMIT : CAPTURE;
            armed_next     = 1'b1;
          end
        end
        COMMIT: begin
          if (pin_period_start) begin
            pin_state_next = LOCKED;
          end
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge track_clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_state  <= IDLE;
      armed      <= 1'b0;
      trk_valid  <= 1'b0;
      trk_locked <= 1'b0;
    end else if (nco_active || pin_state != IDLE) begin
      pin_state  <= pin_state_next;
      armed      <= armed_next;
      trk_valid  <= pin_state_next != IDLE;
      trk_locked <= pin_state_next == LOCKED;
    end
  end

  // Find the effect cycle of a dump at this stage
  always_ff @(posedge track_clk or negedge rst_n) begin
    if (!rst_n) begin
      effect <= 1'b0;
    end else begin
      effect <= step_load;
    end
  end

  // Count pull-in and loss dumps
  // Pull-in and lock never overlap, so one count serves both, cleared in every other state.
  assign in_lock    = prompt >= lock_threshold;
  assign tally_next = {1'b0, dump_tally} + 9'd1;
  assign tally_full = tally_next >= {1'b0, pin_state == PULLIN ? pullin_dumps : loss_dumps};

  always_ff @(posedge track_clk or negedge rst_n) begin
    if (!rst_n) begin
      dump_tally <= 8'd0;
    end else if (pin_state != PULLIN && pin_state != LOCKED) begin
      dump_tally <= 8'd0;
    end else if (prompt_valid) begin
      if (pin_state == PULLIN) begin
        dump_tally <= tally_full ? 8'd0 : tally_next[7:0];
      end else begin
        dump_tally <= in_lock ? 8'd0 : tally_next[7:0];
      end
    end
  end

  always_ff @(posedge track_clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_pending <= 1'b0;
    end else if (pin_state != PULLIN) begin
      capture_pending <= 1'b0;
    end else if (prompt_valid) begin
      if (tally_full) begin
        capture_pending <= in_lock;
      end
    end else if (effect) begin
      capture_pending <= 1'b0;
    end
  end

  always_ff @(posedge track_clk or negedge rst_n) begin
    if (!rst_n) begin
      loss_pending <= 1'b0;
    end else if (pin_state != LOCKED) begin
      loss_pending <= 1'b0;
    end else if (prompt_valid) begin
      loss_pending <= !in_lock && tally_full;
    end
  end

  // Note a finished commit and preload the replica
  always_ff @(posedge track_clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_seen <= 1'b0;
    end else if (pin_state != COMMIT) begin
      commit_seen <= 1'b0;
    end else if (commit_done) begin
      commit_seen <= 1'b1;
    end
  end

  // Keep the result of the last check, delayed with the state so that STATE[11] and the state field change
  // in the same cycle
  always_ff @(posedge track_clk or negedge rst_n) begin
    if (!rst_n) begin
      check_failed_decided <= 1'b0;
    end else if (check_done) begin
      check_failed_decided <= !check_pass;
    end
  end

  always_ff @(posedge track_clk or negedge rst_n) begin
    if (!rst_n) begin
      check_failed <= 1'b0;
    end else begin
      check_failed <= check_failed_decided;
    end
  end

  // Register the samples with their chips
  always_ff @(posedge track_clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_active       <= 1'b0;
      sample_period_start <= 1'b0;
    end else begin
      sample_active       <= take;
      sample_period_start <= (take && start_inside) || (nco_period_start && (take || sample_active));
    end
  end

  assign sample_locked = pin_state == LOCKED;

  always_ff @(posedge track_clk) begin
    if (take) begin
      sample_after_stop <= after_stop;
      dump_count       <= pin_state == IDLE ? 8'd0 : dump_count + 8'd1;
      sample_i0        <= y_i0;
      sample_q0        <= y_q0;
      sample_i1        <= y_i1;
      sample_q1        <= y_q1;
      sample_boundary0 <= boundary0;
      sample_boundary1 <= boundary1;
      sample_chip0     <= chip;
      sample_chip1     <= chip_after;
      sample_half0     <= phase[23];
      sample_half1     <= phase1_top[1];
      sample_middle0   <= phase[23] ^ phase[22];
      sample_middle1   <= phase1_top[1] ^ phase1_top[0];
    end
  end

  // Decide the chips
  // Every input but active is masked with the decision enable, so that the chip decision's logic holds still
  // in lock while the correlators go on with the same samples. Active is constant in lock.
  logic signed [11:0] decide_i0;
  logic signed [11:0] decide_i1;
  logic               decide_middle0;
  logic               decide_middle1;
  logic               decide_boundary0;
  logic               decide_boundary1;
  logic               correlator_holding;
  logic        [14:0] decide_chip0;
  logic        [14:0] decide_chip1;

  assign decide_i0        = sample_i0 & {12{decision_enable}};
  assign decide_i1        = sample_i1 & {12{decision_enable}};
  assign decide_middle0   = sample_middle0 && decision_enable;
  assign decide_middle1   = sample_middle1 && decision_enable;
  assign decide_boundary0 = sample_boundary0 && decision_enable;
  assign decide_boundary1 = sample_boundary1 && decision_enable;
  assign decide_chip0     = sample_chip0 & {15{decision_enable}};
  assign decide_chip1     = sample_chip1 & {15{decision_enable}};

  chip_decision u_chip_decision (
    .clk        (decision_clk),
    .rst_n      (rst_n),
    .active     (sample_active),
    .drained    (!correlator_holding),
    .y_i0       (decide_i0),
    .y_i1       (decide_i1),
    .middle0    (decide_middle0),
    .middle1    (decide_middle1),
    .boundary0  (decide_boundary0),
    .boundary1  (decide_boundary1),
    .chip0      (decide_chip0),
    .chip1      (decide_chip1),
    .sequence0  (sequence0),
    .history    (history),
    .dec_valid  (dec_valid),
    .dec_bit    (dec_bit),
    .dec_index0 (dec_index0),
    .dec_index1 (dec_index1),
    .dec_first  (period_start)
  );

  // Correlate
  correlator u_correlator (
    .clk          (track_clk),
    .rst_n        (rst_n),
    .code_length  (code_length),
    .active       (sample_active),
    .holding      (correlator_holding),
    .locked       (sample_locked),
    .dump_first   (dump_count == 8'd0),
    .dump_last    (dump_count == 8'd255 && !sample_after_stop),
    .y_i0         (sample_i0),
    .y_q0         (sample_q0),
    .y_i1         (sample_i1),
    .y_q1         (sample_q1),
    .half0        (sample_half0),
    .half1        (sample_half1),
    .boundary0    (sample_boundary0),
    .chip0        (sample_chip0),
    .sequence0    (sequence0),
    .history      (history),
    .preload      (commit_seen),
    .preload_done (preload_done),
    .dump_valid   (dump_valid),
    .early        (early),
    .prompt_i     (prompt_i),
    .prompt_q     (prompt_q),
    .late         (late),
    .rep_read     (rep_read),
    .rep_addr     (rep_addr),
    .rep_data     (rep_data),
    .rep_rvalid   (rep_rvalid)
  );

  // Filter
  loop_filter u_loop_filter (
    .clk          (track_clk),
    .rst_n        (rst_n),
    .running      (filter_running),
    .loop_gains   (loop_gains),
    .chip_step    (chip_step),
    .car_step     (car_step),
    .dump_valid   (dump_valid),
    .early        (early),
    .prompt_i     (prompt_i),
    .prompt_q     (prompt_q),
    .late         (late),
    .prompt_valid (prompt_valid),
    .prompt       (prompt),
    .carrier_load (carrier_load),
    .kappa        (filter_kappa),
    .adj          (filter_adj),
    .step_load    (step_load),
    .step         (filter_step)
  );

  // Align the state with the decisions
  always_ff @(posedge track_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      state <= pin_state;
    end
  end

  // Count code periods
  always_ff @(posedge track_clk or negedge rst_n) begin
    if (!rst_n) begin
      periods <= 32'd0;
    end else if (sample_period_start) begin
      periods <= periods + 32'd1;
    end
  end

  // Check the loop delay from dump to chip NCO
  logic [3:0] dump_age;

  always_ff @(posedge track_clk or negedge rst_n) begin
    if (!rst_n) begin
      dump_age <= 4'd0;
    end else if (dump_valid) begin
      dump_age <= 4'd1;
    end else if (dump_age != 4'd0 && dump_age != 4'd15) begin
      dump_age <= dump_age + 4'd1;
    end
  end

  always_ff @(posedge track_clk) begin
    if (rst_n && step_load) begin
      assert (dump_age + 4'd1 == 4'd8 && dump_age + 4'd1 <= 4'd10)
        else $error("chip step update %0d cycles after the dump", dump_age + 4'd1);
    end
    if (rst_n && nco_active && pin_state == COMMIT && pin_state_next == LOCKED) begin
      assert (preload_done)
        else $error("lock entered before the master code replica was loaded");
    end
  end

endmodule
