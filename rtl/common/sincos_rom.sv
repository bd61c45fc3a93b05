// Sine and cosine ROM

module sincos_rom (
  input  logic               clk,
  input  logic               enable = 1'b1,
  input  logic        [9:0]  phase,
  output logic signed [11:0] cosine,
  output logic signed [11:0] sine
);

  logic        [6:0]  octant_index;
  logic        [6:0]  mirror_index;
  logic        [10:0] lower_quarter;
  logic        [10:0] upper_quarter;
  logic        [10:0] lower_value;
  logic        [10:0] upper_value;
  logic               swap;
  logic        [10:0] sine_magnitude;
  logic        [10:0] cosine_magnitude;
  logic signed [11:0] sine_next;
  logic signed [11:0] cosine_next;

  // Fold the phase into the first octant
  // Within a quarter the cosine index is 256 minus the sine index, so both values lie at one distance m from
  // the nearer end of the quarter: Q[m] and Q[256 - m]. Two half tables then serve both outputs.
  assign octant_index = phase[7] ? 7'd0 - phase[6:0] : phase[6:0];
  assign mirror_index = 7'd0 - octant_index;

  sincos_quarter u_lower_quarter (
    .index ({1'b0, octant_index}),
    .value (lower_quarter)
  );

  sincos_quarter u_upper_quarter (
    .index ({1'b1, mirror_index}),
    .value (upper_quarter)
  );

  // A distance of 128 falls outside the lower half table, and 0 mirrors to the peak
  assign lower_value = (phase[7] && phase[6:0] == 7'd0) ? upper_quarter : lower_quarter;
  assign upper_value = (!phase[7] && phase[6:0] == 7'd0) ? 11'd2047 : upper_quarter;

  // Take the sine from the lower table in the first and fourth octant of each quarter
  assign swap             = phase[8] ^ phase[7];
  assign sine_magnitude   = swap ? upper_value : lower_value;
  assign cosine_magnitude = swap ? lower_value : upper_value;

  // Negate the second half turn of each
  assign sine_next   = phase[9] ? -$signed({1'b0, sine_magnitude}) : $signed({1'b0, sine_magnitude});
  assign cosine_next = (phase[9] ^ phase[8]) ? -$signed({1'b0, cosine_magnitude}) : $signed({1'b0, cosine_magnitude});

  always_ff @(posedge clk) begin
    if (enable) begin
      sine   <= sine_next;
      cosine <= cosine_next;
    end
  end

endmodule
