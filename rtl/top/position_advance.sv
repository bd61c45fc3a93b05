// Chip position advanced by the pipeline latency

module position_advance (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               active,
  input  logic        [23:0] phase,
  input  logic        [14:0] chip,
  input  logic signed [16:0] chip_minus_length,
  input  logic               wrapped,
  input  logic        [29:0] step48,
  input  logic        [23:0] step,
  output logic               period_start,
  output logic               fetch_reached,
  output logic        [23:0] trk_pos0,
  output logic        [23:0] trk_pos1
);

  logic        [30:0] advanced0;
  logic        [30:0] advanced1;
  logic        [6:0]  chips0;
  logic        [6:0]  chips1;
  logic signed [16:0] over0;
  logic signed [16:0] over1;
  logic signed [16:0] fetch_over1;
  logic               wrap0;
  logic               wrap1;
  logic               wrap1_previous;
  logic        [14:0] chip0;
  logic        [14:0] chip1;

  // Add 48 steps to the phase of sample 0 and one more for sample 1
  assign advanced0 = {7'd0, phase} + {1'b0, step48};
  assign advanced1 = advanced0 + {7'd0, step};
  assign chips0    = advanced0[30:24];
  assign chips1    = advanced1[30:24];

  // Reduce the chip index modulo the code length
  // The index minus the length is kept beside the index, so a wrap is the sign of one addition.
  assign over0       = chip_minus_length + 17'(chips0);
  assign over1       = chip_minus_length + 17'(chips1);
  assign fetch_over1 = chip_minus_length + 17'(chips1) + 17'sd128;
  assign wrap0       = !over0[16];
  assign wrap1       = !over1[16];
  assign chip0       = wrap0 ? over0[14:0] : chip + 15'(chips0);
  assign chip1       = wrap1 ? over1[14:0] : chip + 15'(chips1);

  // Find the period start of the advanced stream
  // A position falls below its predecessor exactly when the number of length subtractions between the two
  // grows by one: the NCO's own wrap, or the advance wrapping where it did not before.
  assign period_start  = (wrapped && wrap0 == wrap1_previous) || (!wrapped && wrap0 && !wrap1_previous)
                       || (wrap1 && !wrap0);
  assign fetch_reached = !fetch_over1[16] && !wrap1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wrap1_previous <= 1'b0;
      trk_pos0       <= 24'd0;
      trk_pos1       <= 24'd0;
    end else if (active) begin
      wrap1_previous <= wrap1;
      trk_pos0       <= {chip0, advanced0[23:15]};
      trk_pos1       <= {chip1, advanced1[23:15]};
    end
  end

endmodule
