// Chip NCO

module chip_nco (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               run,
  input  logic        [15:0] code_length,
  input  logic        [23:0] chip_step,
  input  logic               step_load,
  input  logic        [23:0] step_next,
  output logic               active,
  output logic        [23:0] phase,
  output logic        [14:0] chip,
  output logic signed [16:0] chip_minus_length,
  output logic               period_start,
  output logic               wrapped,
  output logic        [23:0] step,
  output logic               boundary0,
  output logic               boundary1,
  output logic        [1:0]  phase1_top,
  output logic        [14:0] chip_one,
  output logic               wrap_one
);

  logic        [24:0] single_sum;
  logic        [25:0] double_sum;
  logic        [1:0]  crossings;
  logic               crossing_inside;
  logic signed [16:0] length;
  logic signed [16:0] plus_one;
  logic signed [16:0] plus_two;
  logic               wrap_two;
  logic        [14:0] chip_two;
  logic signed [16:0] minus_one;
  logic signed [16:0] minus_two;
  logic        [14:0] chip_next;
  logic signed [16:0] minus_next;
  logic               wrapped_next;
  logic               enable;
  logic        [23:0] step_source;

  // Count the boundaries of this cycle
  // Both sums start from the same phase, so the recurrence is one adder deep. A carry of the single sum
  // is the boundary between the two samples, and the rest of the double sum's carries lie after sample 1.
  assign single_sum      = {1'b0, phase} + {1'b0, step};
  assign double_sum      = {2'b00, phase} + {1'b0, step, 1'b0};
  assign crossings       = double_sum[25:24];
  assign crossing_inside = single_sum[24];

  // Tell the loop where the boundaries of this cycle fall and where sample 1 lies
  assign boundary0  = crossing_inside;
  assign boundary1  = crossings != {1'b0, crossing_inside};
  assign phase1_top = single_sum[23:22];

  // Prepare the chip index one and two chips on, modulo the code length
  // Every candidate comes from the registers in parallel, so the boundary count only drives the select.
  assign length    = 17'(code_length);
  assign plus_one  = chip_minus_length + 17'sd1;
  assign plus_two  = chip_minus_length + 17'sd2;
  assign wrap_one  = chip_minus_length == -17'sd1;
  assign wrap_two  = chip_minus_length == -17'sd1 || chip_minus_length == -17'sd2;
  assign chip_one  = wrap_one ? 15'd0 : chip + 15'd1;
  assign chip_two  = wrap_two ? {14'd0, wrap_one} : chip + 15'd2;
  assign minus_one = wrap_one ? -length : plus_one;
  assign minus_two = wrap_two ? {16'h0000, wrap_one} - length : plus_two;

  always_comb begin
    case (crossings)
      2'd1: begin
        chip_next    = chip_one;
        minus_next   = minus_one;
        wrapped_next = wrap_one;
      end
      2'd2: begin
        chip_next    = chip_two;
        minus_next   = minus_two;
        wrapped_next = wrap_two;
      end
      default: begin
        chip_next    = chip;
        minus_next   = chip_minus_length;
        wrapped_next = 1'b0;
      end
    endcase
  end

  // Step the NCO, start it from zero, or hold it at zero
  assign enable = run || active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active            <= 1'b0;
      phase             <= 24'd0;
      chip              <= 15'd0;
      chip_minus_length <= -17'sd1;
      period_start      <= 1'b0;
      wrapped           <= 1'b0;
    end else if (enable) begin
      active <= run;
      if (run && active) begin
        phase             <= double_sum[23:0];
        chip              <= chip_next;
        chip_minus_length <= minus_next;
        period_start      <= crossings != {1'b0, crossing_inside} && chip_next == 15'd0;
        wrapped           <= wrapped_next;
      end else begin
        phase             <= 24'd0;
        chip              <= 15'd0;
        chip_minus_length <= -length;
        period_start      <= run;
        wrapped           <= 1'b0;
      end
    end
  end

  // Take a new step from the loop filter, or the nominal step at the start
  assign step_source = active ? step_next : chip_step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= 24'd0;
    end else if (run && (!active || step_load)) begin
      step <= step_source;
    end
  end

endmodule
