// Discriminator and loop filters

module loop_filter (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               running,
  input  logic        [15:0] loop_gains,
  input  logic        [23:0] chip_step,
  input  logic        [23:0] car_step,
  input  logic               dump_valid,
  input  logic signed [23:0] early,
  input  logic signed [23:0] prompt_i,
  input  logic signed [23:0] prompt_q,
  input  logic signed [23:0] late,
  output logic               prompt_valid,
  output logic        [23:0] prompt,
  output logic               carrier_load,
  output logic        [23:0] kappa,
  output logic        [23:0] adj,
  output logic               step_load,
  output logic        [23:0] step
);

  logic        [3:0]  chip_proportional;
  logic        [3:0]  chip_integral;
  logic        [3:0]  carrier_proportional;
  logic        [3:0]  carrier_integral;
  logic        [7:0]  strobe;

  // Discriminator stages
  logic        [23:0] early_magnitude;
  logic        [23:0] late_magnitude;
  logic signed [24:0] error;
  logic signed [24:0] error_integral;
  logic signed [24:0] error_proportional;
  logic signed [23:0] phase_error;

  // Filter stages
  logic signed [23:0] frequency;
  logic signed [23:0] carrier_frequency;
  logic signed [26:0] step_sum;
  logic signed [25:0] frequency_sum;
  logic signed [25:0] carrier_sum;

  assign chip_proportional    = loop_gains[3:0];
  assign chip_integral        = loop_gains[7:4];
  assign carrier_proportional = loop_gains[11:8];
  assign carrier_integral     = loop_gains[15:12];

  // Count the stages after the dump
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strobe <= 8'd0;
    end else if (dump_valid || strobe != 8'd0) begin
      strobe <= {strobe[6:0], dump_valid && running};
    end
  end

  function automatic logic signed [23:0] saturate24(input logic signed [25:0] value);
    if (value > 26'sd8388607) begin
      return 24'sd8388607;
    end else if (value < -26'sd8388608) begin
      return -24'sd8388608;
    end else begin
      return value[23:0];
    end
  endfunction

  // Take magnitudes and the carrier phase error
  always_ff @(posedge clk) begin
    if (dump_valid) begin
      early_magnitude <= early[23] ? -early : early;
      late_magnitude  <= late[23] ? -late : late;
      prompt          <= prompt_i[23] ? -prompt_i : prompt_i;
      phase_error     <= prompt_i[23] ? -prompt_q : prompt_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prompt_valid <= 1'b0;
    end else begin
      prompt_valid <= dump_valid && running;
    end
  end

  // Update the carrier loop and present it by the fourth cycle after the dump
  assign carrier_sum = 26'(carrier_frequency) + 26'(phase_error >>> carrier_integral);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      carrier_frequency <= 24'sd0;
    end else if (!running) begin
      carrier_frequency <= 24'sd0;
    end else if (strobe[0]) begin
      carrier_frequency <= saturate24(carrier_sum);
    end
  end

  always_ff @(posedge clk) begin
    if (strobe[0]) begin
      adj <= 24'(phase_error >>> carrier_proportional);
    end
  end

  always_ff @(posedge clk) begin
    if (strobe[1]) begin
      kappa <= car_step + carrier_frequency;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      carrier_load <= 1'b0;
    end else begin
      carrier_load <= strobe[1] && running;
    end
  end

  // Discriminate the chip timing
  always_ff @(posedge clk) begin
    if (strobe[0]) begin
      error <= 25'(early_magnitude) - 25'(late_magnitude);
    end
  end

  assign error_integral     = error >>> chip_integral;
  assign error_proportional = error >>> chip_proportional;

  // Filter the chip step
  assign frequency_sum = 26'(frequency) + 26'(error_integral);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frequency <= 24'sd0;
    end else if (!running) begin
      frequency <= 24'sd0;
    end else if (strobe[2]) begin
      frequency <= saturate24(frequency_sum);
    end
  end

  always_ff @(posedge clk) begin
    if (strobe[3]) begin
      step_sum <= 27'(chip_step) + 27'(frequency) + 27'(error_proportional);
    end
  end

  always_ff @(posedge clk) begin
    if (strobe[4]) begin
      if (step_sum < 27'sd2097152) begin
        step <= 24'd2097152;
      end else if (step_sum > 27'sd16777215) begin
        step <= 24'd16777215;
      end else begin
        step <= step_sum[23:0];
      end
    end
  end

  // Hand the step to the NCO in the eighth cycle after the dump
  // The step waits one cycle here because the loop's delay is fixed at eight cycles, not at the least
  // that the arithmetic needs.
  assign step_load = strobe[6] && running;

endmodule
