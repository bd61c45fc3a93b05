// Chip position advanced by the pipeline latency

module position_advance (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               active,
  input  logic        [23:0] phase,
  input  logic        [14:0] chip,
  input  logic signed [16:0] chip_minus_length,
  input  logic               wrapped,
  input  logic        [23:0] step,
  output logic               period_start,
  output logic               fetch_reached,
  output logic        [23:0] trk_pos0,
  output logic        [23:0] trk_pos1
);

  logic        [30:0] advanced0;
  logic        [24:0] advanced1;
  logic               carry;
  logic        [6:0]  chips0;
  logic signed [16:0] over0;
  logic               last0;
  logic               fetch_near;
  logic               fetch_after;
  logic               wrap0;
  logic               wrap1;
  logic               wrap1_previous;
  logic        [14:0] chip0;
  logic        [14:0] chip1;

  // Add 48 steps to the phase of sample 0 and one more for sample 1
  // Sample 1 lies at most one chip further, so only the carry of its fraction matters.
  assign advanced0 = {7'd0, phase} + {2'b00, step, 5'd0} + {3'b000, step, 4'd0};
  assign advanced1 = {1'b0, advanced0[23:0]} + {1'b0, step};
  assign carry     = advanced1[24];
  assign chips0    = advanced0[30:24];

  // Reduce the chip index modulo the code length
  // The index minus the length is kept beside the index, so a wrap is the sign of one addition. An advance
  // of at most 127 chips wraps sample 0 into the start of the code, never onto its last chip.
  assign over0 = chip_minus_length + 17'(chips0);
  assign wrap0 = !over0[16];
  assign chip0 = wrap0 ? over0[14:0] : chip + 15'(chips0);
  assign last0 = over0 == -17'sd1;
  assign wrap1 = wrap0 || (carry && last0);
  assign chip1 = !carry ? chip0 : last0 ? 15'd0 : chip0 + 15'd1;

  // Find the fetch point: sample 1 within the last 128 chips of the code
  assign fetch_near  = over0[16:7] == 10'h3FF;
  assign fetch_after = (fetch_near && !last0) || over0 == -17'sd129;

  // Find the period start of the advanced stream
  // A position falls below its predecessor exactly when the number of length subtractions between the two
  // grows by one: the NCO's own wrap, or the advance wrapping where it did not before.
  assign period_start  = (wrapped && wrap0 == wrap1_previous) || (!wrapped && wrap0 && !wrap1_previous)
                       || (wrap1 && !wrap0);
  assign fetch_reached = carry ? fetch_after : fetch_near;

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
