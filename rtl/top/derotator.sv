// Carrier NCO and derotation

module derotator (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               x_valid,
  input  logic signed [11:0] x_i0,
  input  logic signed [11:0] x_q0,
  input  logic signed [11:0] x_i1,
  input  logic signed [11:0] x_q1,
  input  logic               nco_run,
  input  logic        [23:0] kappa,
  input  logic        [23:0] adj,
  input  logic               adj_strobe,
  output logic               y_valid,
  output logic signed [11:0] y_i0,
  output logic signed [11:0] y_q0,
  output logic signed [11:0] y_i1,
  output logic signed [11:0] y_q1
);

  // NCO stage (pin cycle j in cycle j + 1)
  logic               run;
  logic        [23:0] phase0;
  logic        [23:0] phase1;
  logic        [23:0] step;
  logic        [23:0] phase0_next;
  logic        [23:0] phase1_next;
  logic               nco_enable;

  // Table stage
  logic               table_enable;
  logic               run_table;
  logic               valid_table;
  logic signed [11:0] i0_table;
  logic signed [11:0] q0_table;
  logic signed [11:0] i1_table;
  logic signed [11:0] q1_table;
  logic signed [11:0] cosine0;
  logic signed [11:0] sine0;
  logic signed [11:0] cosine1;
  logic signed [11:0] sine1;

  // Product stage
  logic               run_product;
  logic               run_output;
  logic               valid_product;
  logic signed [12:0] sum0_table;
  logic signed [12:0] sum1_table;
  logic signed [24:0] shared0;
  logic signed [24:0] i0_term;
  logic signed [24:0] q0_term;
  logic signed [24:0] shared1;
  logic signed [12:0] difference0;
  logic signed [12:0] total0;
  logic signed [12:0] difference1;
  logic signed [12:0] total1;
  logic signed [24:0] i1_term;
  logic signed [24:0] q1_term;

  // Advance the phase once a sample
  // The controls of pin cycle j arrive in cycle j, one cycle ahead of its samples. The first cycle out of
  // idle starts from zero, and a correction lands on sample 0.
  assign phase0_next = !nco_run ? 24'd0
                     : !run     ? 24'd0
                     : phase0 + {step[22:0], 1'b0} + (adj_strobe ? adj : 24'd0);
  assign phase1_next = phase0_next + kappa;
  assign nco_enable  = nco_run || run;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run    <= 1'b0;
      phase0 <= 24'd0;
      phase1 <= 24'd0;
      step   <= 24'd0;
    end else if (nco_enable) begin
      run    <= nco_run;
      phase0 <= phase0_next;
      phase1 <= phase1_next;
      step   <= kappa;
    end
  end

  // Look up sine and cosine of both samples
  sincos_rom u_rom0 (
    .clk    (clk),
    .enable (table_enable),
    .phase  (phase0[23:14]),
    .cosine (cosine0),
    .sine   (sine0)
  );

  sincos_rom u_rom1 (
    .clk    (clk),
    .enable (table_enable),
    .phase  (phase1[23:14]),
    .cosine (cosine1),
    .sine   (sine1)
  );

  // Register the samples
  assign table_enable = run || run_table;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_table   <= 1'b0;
      valid_table <= 1'b0;
    end else begin
      run_table   <= run;
      valid_table <= x_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (table_enable) begin
      i0_table   <= x_i0;
      q0_table   <= x_q0;
      i1_table   <= x_i1;
      q1_table   <= x_q1;
      sum0_table <= 13'(x_i0) + 13'(x_q0);
      sum1_table <= 13'(x_i1) + 13'(x_q1);
    end
  end

  // Multiply with three products a sample
  // With shared = C (i + q), i C + q S is shared - q (C - S) and q C - i S is shared - i (C + S), which
  // is exact and saves one multiplier a sample.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_product   <= 1'b0;
      valid_product <= 1'b0;
    end else begin
      run_product   <= run_table;
      valid_product <= valid_table;
    end
  end

  assign difference0 = 13'(cosine0) - 13'(sine0);
  assign total0      = 13'(cosine0) + 13'(sine0);
  assign difference1 = 13'(cosine1) - 13'(sine1);
  assign total1      = 13'(cosine1) + 13'(sine1);

  always_ff @(posedge clk) begin
    if (run_table || run_product) begin
      shared0 <= sum0_table * cosine0;
      q0_term <= q0_table * difference0;
      i0_term <= i0_table * total0;
      shared1 <= sum1_table * cosine1;
      q1_term <= q1_table * difference1;
      i1_term <= i1_table * total1;
    end
  end

  // Round, saturate and register the outputs, taking a sample of an invalid cycle as zero
  function automatic logic signed [11:0] round_saturate(input logic signed [24:0] shared,
                                                        input logic signed [24:0] term);
    logic signed [25:0] total;
    logic signed [14:0] shifted;
    total   = 26'(shared) - 26'(term) + 26'sd1024;
    shifted = total[25:11];
    if (shifted > 15'sd2047) begin
      return 12'sd2047;
    end else if (shifted < -15'sd2048) begin
      return -12'sd2048;
    end else begin
      return shifted[11:0];
    end
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      y_valid    <= 1'b0;
      run_output <= 1'b0;
    end else begin
      y_valid    <= valid_product;
      run_output <= run_product;
    end
  end

  always_ff @(posedge clk) begin
    if (run_product || run_output) begin
      y_i0 <= valid_product ? round_saturate(shared0, q0_term) : 12'sd0;
      y_q0 <= valid_product ? round_saturate(shared0, i0_term) : 12'sd0;
      y_i1 <= valid_product ? round_saturate(shared1, q1_term) : 12'sd0;
      y_q1 <= valid_product ? round_saturate(shared1, i1_term) : 12'sd0;
    end
  end

endmodule
