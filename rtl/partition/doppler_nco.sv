// Doppler NCO with sine and cosine of both samples, each turned by the carrier phase of its sample

module doppler_nco (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               apply,
  input  logic [13:0]        shadow_doppler,
  input  logic               active,
  input  logic               active_before,
  input  logic [9:0]         rho0,
  input  logic [9:0]         rho1,
  output logic signed [11:0] cosine0,
  output logic signed [11:0] sine0,
  output logic signed [11:0] cosine1,
  output logic signed [11:0] sine1
);

  logic [13:0] doppler;
  logic [23:0] step;
  logic [23:0] step_before;
  logic [23:0] phase0;
  logic [23:0] phase1;
  logic [9:0]  address0;
  logic [9:0]  address1;

  // Take the new step where the apply cycle reaches the NCO
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      doppler <= '0;
    end else if (apply) begin
      doppler <= shadow_doppler;
    end
  end

  assign step = {{10{doppler[13]}}, doppler};

  // Start at zero on activation, continue across a change of step, hold zero while muted
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_before <= '0;
      phase0 <= '0;
      phase1 <= '0;
    end else if (active || active_before) begin
      step_before <= step;
      if (!active) begin
        phase0 <= '0;
        phase1 <= '0;
      end else if (!active_before) begin
        phase0 <= '0;
        phase1 <= step;
      end else begin
        phase0 <= phase1 + step_before;
        phase1 <= phase1 + step_before + step;
      end
    end
  end

  // Add the carrier's table address, so that the echo leaves with the carrier offset of the input
  assign address0 = phase0[23:14] + rho0;
  assign address1 = phase1[23:14] + rho1;

  sincos_rom u_rom0 (
    .clk    (clk),
    .phase  (address0),
    .cosine (cosine0),
    .sine   (sine0)
  );

  sincos_rom u_rom1 (
    .clk    (clk),
    .phase  (address1),
    .cosine (cosine1),
    .sine   (sine1)
  );

endmodule
