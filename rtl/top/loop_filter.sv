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

  logic        [7:0]  strobe;
  logic               early_negative;
  logic               late_negative;
  logic signed [23:0] phase_error;
  logic signed [25:0] error;
  logic signed [23:0] frequency;
  logic signed [23:0] carrier_frequency;

  // Shared shifter and adders
  logic signed [24:0] shift_operand;
  logic        [3:0]  shift_amount;
  logic signed [24:0] shifted;
  logic signed [23:0] filter_state;
  logic signed [25:0] filter_sum;
  logic signed [23:0] filter_saturated;
  logic        [23:0] step_base;
  logic signed [25:0] step_offset;
  logic signed [26:0] step_sum;

  // Count the cycles after the dump
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strobe <= 8'd0;
    end else if (dump_valid || strobe != 8'd0) begin
      strobe <= {strobe[6:0], dump_valid && running};
    end
  end

  // Take the prompt magnitude, the carrier phase error and the chip timing error
  // |E| - |L| is one addition: each magnitude is the value or its complement plus the sign, and the
  // subtraction complements |L| once more.
  assign early_negative = early[23];
  assign late_negative  = late[23];

  always_ff @(posedge clk) begin
    if (dump_valid) begin
      prompt      <= prompt_i[23] ? -prompt_i : prompt_i;
      phase_error <= prompt_i[23] ? -prompt_q : prompt_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prompt_valid <= 1'b0;
    end else begin
      prompt_valid <= dump_valid && running;
    end
  end

  // Shift one operand a cycle by the gain of the step that uses it
  // strobe[0] integrates the carrier, strobe[2] forms the carrier corrections, strobe[3] integrates the chip
  // timing and strobe[4] adds its proportional term.
  assign shift_operand = (strobe[0] || strobe[2]) ? 25'(phase_error) : error[24:0];
  assign shift_amount  = strobe[0] ? loop_gains[15:12]
                       : strobe[2] ? loop_gains[11:8]
                       : strobe[3] ? loop_gains[7:4]
                       : loop_gains[3:0];
  assign shifted       = shift_operand >>> shift_amount;

  // Integrate either frequency
  function automatic logic signed [23:0] saturate24(input logic signed [25:0] value);
    if (value > 26'sd8388607) begin
      return 24'sd8388607;
    end else if (value < -26'sd8388608) begin
      return -24'sd8388608;
    end else begin
      return value[23:0];
    end
  endfunction

  assign filter_state     = strobe[0] ? carrier_frequency : frequency;
  assign filter_sum       = 26'(filter_state) + 26'(shifted);
  assign filter_saturated = saturate24(filter_sum);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      carrier_frequency <= 24'sd0;
    end else if (!running) begin
      carrier_frequency <= 24'sd0;
    end else if (strobe[0]) begin
      carrier_frequency <= filter_saturated;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frequency <= 24'sd0;
    end else if (!running) begin
      frequency <= 24'sd0;
    end else if (strobe[3]) begin
      frequency <= filter_saturated;
    end
  end

  // Keep the timing error until its proportional term replaces it with frequency plus that term
  always_ff @(posedge clk) begin
    if (dump_valid) begin
      error <= {2'b00, early ^ {24{early_negative}}} + {2'b11, late ^ {24{!late_negative}}}
               + 26'(early_negative) + 26'(!late_negative);
    end else if (strobe[4]) begin
      error <= filter_sum;
    end
  end

  // Add the nominal steps
  assign step_base   = strobe[2] ? car_step : chip_step;
  assign step_offset = strobe[2] ? 26'(carrier_frequency) : error;
  assign step_sum    = 27'(step_base) + 27'(step_offset);

  // Present the carrier corrections in the cycle of carrier_load, the fourth after the dump
  assign kappa = step_sum[23:0];
  assign adj   = 24'(shifted);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      carrier_load <= 1'b0;
    end else begin
      carrier_load <= strobe[1] && running;
    end
  end

  // Clamp the chip step
  always_ff @(posedge clk) begin
    if (strobe[5]) begin
      if (step_sum < 27'sd2097152) begin
        step <= 24'd2097152;
      end else if (step_sum > 27'sd16777215) begin
        step <= 24'd16777215;
      end else begin
        step <= step_sum[23:0];
      end
    end
  end

  // Hand the step to the chip NCO in the eighth cycle after the dump
  assign step_load = strobe[6] && running;

endmodule
