// Echo of one target

// Any or every past value of a signal over a window of cycles, for the spare pair check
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

module echo_target (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [15:0]        code_length,
  input  logic [14:0]        last_chip,
  input  logic [8:0]         last_word,
  input  logic [63:0]        word0,
  input  logic               code_valid,
  input  logic               enable,
  input  logic               locked,
  input  logic [23:0]        position0,
  input  logic [23:0]        position1,
  input  logic [9:0]         rho0,
  input  logic [9:0]         rho1,
  input  logic               fetch,
  input  logic               apply_early,
  input  logic               apply,
  input  logic               shadow_valid,
  input  logic [47:0]        shadow_entry,
  output logic               request,
  output logic [8:0]         request_word,
  input  logic               grant,
  input  logic               response_valid,
  input  logic [8:0]         response_word,
  input  logic [63:0]        response_data,
  output logic signed [15:0] echo_i0,
  output logic signed [15:0] echo_q0,
  output logic signed [15:0] echo_i1,
  output logic signed [15:0] echo_q1,
  output logic               active,
  output logic               echo_active,
  output logic               busy
);

  logic        prepare;
  logic [24:0] delay_sum;
  logic [24:0] period_length;
  logic [24:0] delay_wrapped;
  logic [23:0] centred_delay;
  logic        spare_ready;
  logic        apply_chip;
  logic        apply_lookup;
  logic        apply_nco;
  logic        active_lookup;
  logic        active_value;
  logic        active_nco;
  logic        active_rotate;
  logic [14:0] chip;
  logic        at_last;
  logic        before_last;
  logic        bit_chip;
  logic        bit_next;
  logic        bit_after;
  logic signed [10:0] value0;
  logic signed [10:0] value1;
  logic signed [11:0] cosine0;
  logic signed [11:0] sine0;
  logic signed [11:0] cosine1;
  logic signed [11:0] sine1;
  logic [9:0]         rho_stage0;
  logic [9:0]         rho_stage1;

  // Take half a chip more delay, because the interpolation runs between chip centres
  assign delay_sum = {1'b0, shadow_entry[23:0]} + 25'd256;
  assign period_length = {code_length, 9'd0};
  assign delay_wrapped = delay_sum - period_length;
  assign centred_delay = (delay_sum >= period_length) ? delay_wrapped[23:0] : delay_sum[23:0];

  // Activate at seq_apply once enabled and locked with valid code and a full spare pair, and mute on lock loss
  assign prepare = enable && locked && code_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else if (apply) begin
      active <= prepare && spare_ready;
    end else begin
      active <= active && locked && code_valid;
    end
  end

  // Carry the apply and activity of each cycle down the pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      apply_chip <= 1'b0;
      apply_lookup <= 1'b0;
      apply_nco <= 1'b0;
      active_lookup <= 1'b0;
      active_value <= 1'b0;
      active_nco <= 1'b0;
      active_rotate <= 1'b0;
      echo_active <= 1'b0;
    end else begin
      apply_chip <= apply;
      apply_lookup <= apply_chip;
      apply_nco <= apply_lookup;
      active_lookup <= active;
      active_value <= active_lookup;
      active_nco <= active_value;
      active_rotate <= active_nco;
      echo_active <= active_rotate;
    end
  end

  delay_interpolator u_interpolator (
    .clk          (clk),
    .rst_n        (rst_n),
    .code_length  (code_length),
    .last_chip    (last_chip),
    .load         (apply_early),
    .shadow_delay (centred_delay),
    .position0    (position0),
    .position1    (position1),
    .chip         (chip),
    .at_last      (at_last),
    .before_last  (before_last),
    .bit_chip     (bit_chip),
    .bit_next     (bit_next),
    .bit_after    (bit_after),
    .active       (active_value),
    .value0       (value0),
    .value1       (value1)
  );

  code_prefetch u_prefetch (
    .clk            (clk),
    .rst_n          (rst_n),
    .code_length    (code_length),
    .last_chip      (last_chip),
    .last_word      (last_word),
    .word0          (word0),
    .fetch          (fetch),
    .shadow_valid   (shadow_valid),
    .shadow_chip    (centred_delay[23:9]),
    .prepare        (prepare),
    .copy           (apply_chip),
    .active         (active_lookup),
    .chip           (chip),
    .at_last        (at_last),
    .before_last    (before_last),
    .bit_chip       (bit_chip),
    .bit_next       (bit_next),
    .bit_after      (bit_after),
    .spare_ready    (spare_ready),
    .request        (request),
    .request_word   (request_word),
    .grant          (grant),
    .response_valid (response_valid),
    .response_word  (response_word),
    .response_data  (response_data),
    .busy           (busy)
  );

  // Stage the carrier's table address on the target's own clock, so that a muted target's tables hold still
  always_ff @(posedge clk) begin
    rho_stage0 <= rho0;
    rho_stage1 <= rho1;
  end

  doppler_nco u_nco (
    .clk            (clk),
    .rst_n          (rst_n),
    .apply          (apply_lookup),
    .shadow_doppler (shadow_entry[37:24]),
    .active         (active_value),
    .active_before  (active_nco),
    .rho0           (rho_stage0),
    .rho1           (rho_stage1),
    .cosine0        (cosine0),
    .sine0          (sine0),
    .cosine1        (cosine1),
    .sine1          (sine1)
  );

  gain_rotator u_rotator (
    .clk         (clk),
    .rst_n       (rst_n),
    .apply       (apply_nco),
    .shadow_gain (shadow_entry[47:38]),
    .value0      (value0),
    .value1      (value1),
    .cosine0     (cosine0),
    .sine0       (sine0),
    .cosine1     (cosine1),
    .sine1       (sine1),
    .echo_i0     (echo_i0),
    .echo_q0     (echo_q0),
    .echo_i1     (echo_i1),
    .echo_q1     (echo_q1)
  );

  // Check that a target that stays on across a step has its spare pair ready, where it was enabled, locked and
  // had valid code over the 64 cycles by which seq_fetch leads at least. Its words are fetched only under those
  // conditions, so a target enabled again a few cycles before the apply is muted there and active from the next.
  assert property (@(posedge clk) disable iff (!rst_n) apply && active && prepare && `PAST_ALL_64(prepare, 0)
                   |-> spare_ready);

endmodule
