// Echo combiner

module combiner (
  input  logic             clk,
  input  logic             valid_clk,
  input  logic             track_clk,
  input  logic             rst_n,
  input  logic [3:0]       echo_valid,
  input  logic [3:0][15:0] echo_i0,
  input  logic [3:0][15:0] echo_q0,
  input  logic [3:0][15:0] echo_i1,
  input  logic [3:0][15:0] echo_q1,
  input  logic             nco_run,
  input  logic [23:0]      kappa,
  input  logic [23:0]      adj,
  input  logic             adj_strobe,
  input  logic             x_valid,
  output logic [9:0]       rho0,
  output logic [9:0]       rho1,
  output logic             dac_valid,
  output logic [13:0]      dac_i0,
  output logic [13:0]      dac_q0,
  output logic [13:0]      dac_i1,
  output logic [13:0]      dac_q1
);

  // Carrier phase for the partitions
  // Each target turns its echo by the carrier phase as well as its Doppler phase, so the combiner rotates
  // nothing. The copy of the carrier NCO regenerates the phase from the derotator's controls on the track clock,
  // which runs from the start of pull-in, and gives the table address of pin cycle j in cycle j+9.
  carrier_phase u_carrier_phase (
    .clk        (track_clk),
    .rst_n      (rst_n),
    .nco_run    (nco_run),
    .kappa      (kappa),
    .adj        (adj),
    .adj_strobe (adj_strobe),
    .phase0     (rho0),
    .phase1     (rho1)
  );

  // Track live echoes
  // The values of ADC pin cycle j are on the partition pins in cycle j+15, in the sum registers in j+16, in
  // the output delay from j+17 to j+23, and in the DAC registers in j+24. The echo sums are zero whenever
  // echo_valid is low, so live[] only gates clocks and blanks stale data.
  localparam int LIVE_STAGES = 8;

  logic [LIVE_STAGES-1:0] live;
  logic                   live_busy;

  assign live_busy = (|echo_valid) | (|live);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      live <= '0;
    end else if (live_busy) begin
      live <= {live[LIVE_STAGES-2:0], |echo_valid};
    end
  end

  // Sum the partitions and saturate
  function automatic logic [13:0] sum_saturate(input logic [3:0][15:0] echo);
    logic signed [17:0] total;
    total = '0;
    for (int p = 0; p < 4; p++) begin
      total = total + 18'(signed'(echo[p]));
    end
    if (total > 18'sd8191) begin
      return 14'h1fff;
    end else if (total < -18'sd8192) begin
      return 14'h2000;
    end else begin
      return total[13:0];
    end
  endfunction

  logic [13:0] out_i [LIVE_STAGES][2];
  logic [13:0] out_q [LIVE_STAGES][2];

  always_ff @(posedge clk) begin
    if (|echo_valid) begin
      out_i[0][0] <= sum_saturate(echo_i0);
      out_q[0][0] <= sum_saturate(echo_q0);
      out_i[0][1] <= sum_saturate(echo_i1);
      out_q[0][1] <= sum_saturate(echo_q1);
    end
  end

  // Delay to the pin cycle
  for (genvar d = 1; d < LIVE_STAGES; d++) begin : g_delay
    always_ff @(posedge clk) begin
      if (live[d - 1]) begin
        out_i[d] <= out_i[d - 1];
        out_q[d] <= out_q[d - 1];
      end
    end
  end

  // Delay the valid on the free clock, because dac_valid follows adc_valid in every state
  localparam int VALID_STAGES = 22;

  logic [VALID_STAGES-1:0] valid_line;
  logic                    valid_busy;

  assign valid_busy = x_valid | (|valid_line);

  always_ff @(posedge valid_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_line <= '0;
    end else if (valid_busy) begin
      valid_line <= {valid_line[VALID_STAGES-2:0], x_valid};
    end
  end

  // Drive the DAC registers
  logic show;
  logic showing;

  assign show = valid_line[VALID_STAGES-1] & live[LIVE_STAGES-1];

  always_ff @(posedge valid_clk or negedge rst_n) begin
    if (!rst_n) begin
      dac_valid <= 1'b0;
    end else begin
      dac_valid <= valid_line[VALID_STAGES-1];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      showing <= 1'b0;
      dac_i0 <= 14'd0;
      dac_q0 <= 14'd0;
      dac_i1 <= 14'd0;
      dac_q1 <= 14'd0;
    end else if (show || showing) begin
      showing <= show;
      dac_i0 <= show ? out_i[LIVE_STAGES-1][0] : 14'd0;
      dac_q0 <= show ? out_q[LIVE_STAGES-1][0] : 14'd0;
      dac_i1 <= show ? out_i[LIVE_STAGES-1][1] : 14'd0;
      dac_q1 <= show ? out_q[LIVE_STAGES-1][1] : 14'd0;
    end
  end

endmodule
