// Sine and cosine ROM

module sincos_rom (
  input  logic               clk,
  input  logic        [9:0]  phase,
  output logic signed [11:0] cosine,
  output logic signed [11:0] sine
);

  logic [9:0]        cosine_phase;
  logic [7:0]        sine_index;
  logic [7:0]        cosine_index;
  logic [10:0]       sine_quarter;
  logic [10:0]       cosine_quarter;
  logic [10:0]       sine_magnitude;
  logic [10:0]       cosine_magnitude;
  logic signed [11:0] sine_next;
  logic signed [11:0] cosine_next;

  // Cosine is the sine a quarter turn later
  assign cosine_phase = phase + 10'd256;

  // Mirror the index in the second and fourth quarters
  assign sine_index   = phase[8] ? 8'd0 - phase[7:0] : phase[7:0];
  assign cosine_index = cosine_phase[8] ? 8'd0 - cosine_phase[7:0] : cosine_phase[7:0];

  sincos_quarter u_sine_quarter (
    .index (sine_index),
    .value (sine_quarter)
  );

  sincos_quarter u_cosine_quarter (
    .index (cosine_index),
    .value (cosine_quarter)
  );

  // The mirrored index 256 lies outside the quarter table: it is the peak
  assign sine_magnitude   = (phase[8] && phase[7:0] == 8'd0) ? 11'd2047 : sine_quarter;
  assign cosine_magnitude = (cosine_phase[8] && cosine_phase[7:0] == 8'd0) ? 11'd2047 : cosine_quarter;

  // Negate the second half turn
  assign sine_next   = phase[9] ? -$signed({1'b0, sine_magnitude}) : $signed({1'b0, sine_magnitude});
  assign cosine_next = cosine_phase[9] ? -$signed({1'b0, cosine_magnitude}) : $signed({1'b0, cosine_magnitude});

  always_ff @(posedge clk) begin
    sine   <= sine_next;
    cosine <= cosine_next;
  end

endmodule
