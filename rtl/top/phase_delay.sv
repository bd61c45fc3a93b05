// Carrier phase delay line

module phase_delay #(
  parameter int DEPTH = 14
) (
  input  logic        clk,
  input  logic        enable,
  input  logic [23:0] theta0,
  input  logic [23:0] theta1,
  input  logic [23:0] kappa,
  output logic [9:0]  phase0,
  output logic [9:0]  phase1
);

  // Advance by the pipeline latency
  // Only the table address rho[23:14] travels down the line, so 48 kappa is added at the head.
  logic [23:0] kappa48;
  logic [23:0] rho0;
  logic [23:0] rho1;
  logic [9:0]  line0 [DEPTH];
  logic [9:0]  line1 [DEPTH];

  assign kappa48 = {kappa[18:0], 5'd0} + {kappa[19:0], 4'd0};
  assign rho0 = theta0 + kappa48;
  assign rho1 = theta1 + kappa48;

  always_ff @(posedge clk) begin
    if (enable) begin
      line0[0] <= rho0[23:14];
      line1[0] <= rho1[23:14];
    end
  end

  // Shift towards the combiner
  for (genvar k = 1; k < DEPTH; k++) begin : g_stage
    always_ff @(posedge clk) begin
      if (enable) begin
        line0[k] <= line0[k - 1];
        line1[k] <= line1[k - 1];
      end
    end
  end

  assign phase0 = line0[DEPTH - 1];
  assign phase1 = line1[DEPTH - 1];

endmodule
