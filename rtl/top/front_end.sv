// ADC input registers and signal detector

module front_end (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               adc_valid,
  input  logic signed [11:0] adc_i0,
  input  logic signed [11:0] adc_q0,
  input  logic signed [11:0] adc_i1,
  input  logic signed [11:0] adc_q1,
  input  logic        [23:0] det_threshold,
  input  logic               pass,
  output logic               x_valid,
  output logic signed [11:0] x_i0,
  output logic signed [11:0] x_q0,
  output logic signed [11:0] x_i1,
  output logic signed [11:0] x_q1,
  output logic               window_end,
  output logic               det_present,
  output logic        [23:0] det_level
);

  logic signed [11:0] in_i0;
  logic signed [11:0] in_q0;
  logic signed [11:0] in_i1;
  logic signed [11:0] in_q1;
  logic        [13:0] cycle_sum;
  logic        [13:0] cycle_sum_next;
  logic        [7:0]  window_cycle;
  logic               window_started;
  logic        [21:0] window_sum;
  logic        [21:0] window_total;
  logic               window_last;

  // Register the pins with nothing in front
  // The samples hold their last valid values when adc_valid is low; every user of x_* takes such a sample
  // as zero, because a mask here would put logic between the pin and its register.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x_valid <= 1'b0;
    end else begin
      x_valid <= adc_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (adc_valid) begin
      in_i0 <= adc_i0;
      in_q0 <= adc_q0;
      in_i1 <= adc_i1;
      in_q1 <= adc_q1;
    end
  end

  // Pass the samples to the derotator only while its clock runs, so that ADC data toggle nothing behind the detector
  assign x_i0 = in_i0 & {12{pass}};
  assign x_q0 = in_q0 & {12{pass}};
  assign x_i1 = in_i1 & {12{pass}};
  assign x_q1 = in_q1 & {12{pass}};

  // Sum |i| + |q| of both samples
  // Each magnitude is the value or its complement plus its sign bit, so the four increments join the sum.
  // The magnitude of -2048 is 2048, which fits.
  function automatic logic [13:0] folded(input logic signed [11:0] value);
    return 14'(value ^ {12{value[11]}});
  endfunction

  assign cycle_sum_next = x_valid ? folded(in_i0) + folded(in_q0) + folded(in_i1) + folded(in_q1)
                                    + 14'(in_i0[11]) + 14'(in_q0[11]) + 14'(in_i1[11]) + 14'(in_q1[11])
                                  : 14'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle_sum <= 14'd0;
    end else begin
      cycle_sum <= cycle_sum_next;
    end
  end

  // Count pin cycles at the accumulator
  // The accumulator sees pin cycle j in cycle j + 2, so the count starts two below zero.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_cycle <= 8'd254;
    end else begin
      window_cycle <= window_cycle + 8'd1;
    end
  end

  // Ignore the partial window before pin cycle 0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_started <= 1'b0;
    end else if (window_cycle == 8'd0) begin
      window_started <= 1'b1;
    end
  end

  // Accumulate one window
  assign window_total = (window_cycle == 8'd0) ? 22'(cycle_sum) : window_sum + 22'(cycle_sum);
  assign window_last  = window_started && window_cycle == 8'd255;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_sum <= 22'd0;
    end else begin
      window_sum <= window_total;
    end
  end

  // Publish the window result
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_end <= 1'b0;
    end else begin
      window_end <= window_last;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      det_level   <= 24'd0;
      det_present <= 1'b0;
    end else if (window_last) begin
      det_level   <= 24'(window_total);
      det_present <= 24'(window_total) >= det_threshold;
    end
  end

endmodule
