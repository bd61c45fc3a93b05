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
  output logic             dac_valid,
  output logic [13:0]      dac_i0,
  output logic [13:0]      dac_q0,
  output logic [13:0]      dac_i1,
  output logic [13:0]      dac_q1
);

  // Track live echoes
  // The values of ADC pin cycle j are in the echo registers in cycle j+18, the partition sums and
  // rotation factors in j+19, the products in j+20, the rotated samples in j+21, the output delay
  // in j+22 and j+23, and the DAC registers in j+24.
  // The echo sums are zero whenever echo_valid is low, so live[] only gates clocks and blanks
  // stale data.
  localparam int LIVE_STAGES = 6;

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

  // Register the partition outputs
  logic [3:0][15:0] in_i0;
  logic [3:0][15:0] in_q0;
  logic [3:0][15:0] in_i1;
  logic [3:0][15:0] in_q1;

  always_ff @(posedge clk) begin
    if (|echo_valid) begin
      in_i0 <= echo_i0;
      in_q0 <= echo_q0;
      in_i1 <= echo_i1;
      in_q1 <= echo_q1;
    end
  end

  // Sum the partitions
  // The rotation uses three products a sample: k1 = C (s_i + s_q), k2 = s_i (S - C) and
  // k3 = s_q (C + S) give s_i C - s_q S = k1 - k3 and s_q C + s_i S = k1 + k2 exactly.
  logic signed [17:0] sum_i [2];
  logic signed [17:0] sum_q [2];
  logic signed [18:0] sum_iq [2];

  function automatic logic signed [18:0] add8(input logic [3:0][15:0] first, input logic [3:0][15:0] second);
    logic signed [18:0] total;
    total = '0;
    for (int p = 0; p < 4; p++) begin
      total = total + 19'(signed'(first[p])) + 19'(signed'(second[p]));
    end
    return total;
  endfunction

  always_ff @(posedge clk) begin
    if (live[0]) begin
      sum_i[0] <= 18'(add8(in_i0, '0));
      sum_q[0] <= 18'(add8(in_q0, '0));
      sum_iq[0] <= add8(in_i0, in_q0);
      sum_i[1] <= 18'(add8(in_i1, '0));
      sum_q[1] <= 18'(add8(in_q1, '0));
      sum_iq[1] <= add8(in_i1, in_q1);
    end
  end

  // Look up the carrier phase
  logic [9:0]         phase [2];
  logic signed [11:0] cosine [2];
  logic signed [11:0] sine [2];

  // Regenerate the phase from the derotator's controls on the track clock, which runs from the start of pull-in
  carrier_phase u_carrier_phase (
    .clk        (track_clk),
    .rst_n      (rst_n),
    .nco_run    (nco_run),
    .kappa      (kappa),
    .adj        (adj),
    .adj_strobe (adj_strobe),
    .phase0     (phase[0]),
    .phase1     (phase[1])
  );

  sincos_rom u_sincos0 (
    .clk    (clk),
    .phase  (phase[0]),
    .cosine (cosine[0]),
    .sine   (sine[0])
  );

  sincos_rom u_sincos1 (
    .clk    (clk),
    .phase  (phase[1]),
    .cosine (cosine[1]),
    .sine   (sine[1])
  );

  // Form the rotation factors
  logic signed [11:0] factor_c [2];
  logic signed [12:0] factor_s_minus_c [2];
  logic signed [12:0] factor_c_plus_s [2];

  always_ff @(posedge clk) begin
    if (live_busy) begin
      for (int k = 0; k < 2; k++) begin
        factor_c[k] <= cosine[k];
        factor_s_minus_c[k] <= 13'(sine[k]) - 13'(cosine[k]);
        factor_c_plus_s[k] <= 13'(cosine[k]) + 13'(sine[k]);
      end
    end
  end

  // Rotate by rho
  logic signed [30:0] product_1 [2];
  logic signed [30:0] product_2 [2];
  logic signed [30:0] product_3 [2];

  always_ff @(posedge clk) begin
    if (live[1]) begin
      for (int k = 0; k < 2; k++) begin
        product_1[k] <= sum_iq[k] * factor_c[k];
        product_2[k] <= sum_i[k] * factor_s_minus_c[k];
        product_3[k] <= sum_q[k] * factor_c_plus_s[k];
      end
    end
  end

  // Round and saturate
  function automatic logic [13:0] round_saturate(input logic signed [30:0] value);
    logic signed [30:0] rounded;
    logic signed [19:0] shifted;
    rounded = value + 31'sd1024;
    shifted = 20'(rounded >>> 11);
    if (shifted > 20'sd8191) begin
      return 14'h1fff;
    end else if (shifted < -20'sd8192) begin
      return 14'h2000;
    end else begin
      return shifted[13:0];
    end
  endfunction

  logic [13:0] out_i [3][2];
  logic [13:0] out_q [3][2];

  always_ff @(posedge clk) begin
    if (live[2]) begin
      for (int k = 0; k < 2; k++) begin
        out_i[0][k] <= round_saturate(product_1[k] - product_3[k]);
        out_q[0][k] <= round_saturate(product_1[k] + product_2[k]);
      end
    end
  end

  // Delay to the pin cycle
  for (genvar d = 1; d < 3; d++) begin : g_delay
    always_ff @(posedge clk) begin
      if (live[d + 2]) begin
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
      dac_i0 <= show ? out_i[2][0] : 14'd0;
      dac_q0 <= show ? out_q[2][0] : 14'd0;
      dac_i1 <= show ? out_i[2][1] : 14'd0;
      dac_q1 <= show ? out_q[2][1] : 14'd0;
    end
  end

endmodule
