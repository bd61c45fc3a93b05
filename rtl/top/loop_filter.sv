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
  logic signed [21:0] early_value;
  logic signed [21:0] late_value;
  logic signed [21:0] prompt_i_value;
  logic signed [21:0] prompt_q_value;
  logic               early_negative;
  logic               late_negative;
  logic        [21:0] prompt_magnitude;
  logic signed [22:0] phase_error;
  logic signed [24:0] error;
  logic signed [23:0] frequency;
  logic signed [23:0] carrier_frequency;
  logic               taken;

  // Shared shifter and adders
  logic signed [22:0] shift_operand;
  logic        [3:0]  shift_amount;
  logic signed [22:0] shifted;
  logic signed [23:0] filter_state;
  logic signed [24:0] filter_sum;
  logic signed [23:0] filter_saturated;
  logic        [23:0] step_base;
  logic signed [24:0] step_offset;
  logic signed [25:0] step_sum;

  // Count the cycles after the dump
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strobe <= 8'd0;
    end else if (dump_valid || strobe != 8'd0) begin
      strobe <= {strobe[6:0], dump_valid && running};
    end
  end

  // Take the prompt magnitude, the carrier phase error and the chip timing error
  // The correlators send 22-bit sums, sign-extended, so the magnitudes and differences need 23 bits.
  // |E| - |L| is one addition: each magnitude is the value or its complement plus the sign, and the
  // subtraction complements |L| once more.
  assign early_value    = early[21:0];
  assign late_value     = late[21:0];
  assign prompt_i_value = prompt_i[21:0];
  assign prompt_q_value = prompt_q[21:0];
  assign early_negative = early_value[21];
  assign late_negative  = late_value[21];

  assign prompt_magnitude = prompt_i_value[21] ? 22'd0 - prompt_i_value : prompt_i_value;

  // Clear the prompt magnitude in reset, because it is the PROMPT register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prompt <= 24'd0;
    end else if (dump_valid) begin
      prompt <= 24'(prompt_magnitude);
    end
  end

  always_ff @(posedge clk) begin
    if (dump_valid) begin
      phase_error <= prompt_i_value[21] ? -23'(prompt_q_value) : 23'(prompt_q_value);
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
  assign shift_operand = (strobe[0] || strobe[2]) ? phase_error : error[22:0];
  assign shift_amount  = strobe[0] ? loop_gains[15:12]
                       : strobe[2] ? loop_gains[11:8]
                       : strobe[3] ? loop_gains[7:4]
                       : loop_gains[3:0];
  assign shifted       = shift_operand >>> shift_amount;

  // Integrate either frequency
  function automatic logic signed [23:0] saturate24(input logic signed [24:0] value);
    if (value > 25'sd8388607) begin
      return 24'sd8388607;
    end else if (value < -25'sd8388608) begin
      return -24'sd8388608;
    end else begin
      return value[23:0];
    end
  endfunction

  assign filter_state     = strobe[0] ? carrier_frequency : frequency;
  assign filter_sum       = 25'(filter_state) + 25'(shifted);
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
    end else if (!running && !taken) begin
      frequency <= 24'sd0;
    end else if (strobe[3]) begin
      frequency <= filter_saturated;
    end
  end

  // Keep the timing error until its proportional term replaces it with frequency plus that term
  always_ff @(posedge clk) begin
    if (dump_valid) begin
      error <= 25'($signed({1'b0, early_value ^ {22{early_negative}}} + {1'b1, late_value ^ {22{!late_negative}}}
                           + 23'(early_negative) + 23'(!late_negative)));
    end else if (strobe[4]) begin
      error <= filter_sum;
    end
  end

  // Add the nominal steps
  assign step_base   = strobe[2] ? car_step : chip_step;
  assign step_offset = strobe[2] ? 25'(carrier_frequency) : error;
  assign step_sum    = 26'(step_base) + 26'(step_offset);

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

  // A correction is taken whole or not at all: once its carrier part is loaded, its chip step is loaded too, and
  // the frequency registers are kept until then, however soon after the carrier load the loop stops running.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      taken <= 1'b0;
    end else if (strobe[1]) begin
      taken <= running;
    end else if (strobe[6]) begin
      taken <= 1'b0;
    end
  end

  // Clamp the chip step
  always_ff @(posedge clk) begin
    if (strobe[5]) begin
      if (step_sum < 26'sd2097152) begin
        step <= 24'd2097152;
      end else if (step_sum > 26'sd16777215) begin
        step <= 24'd16777215;
      end else begin
        step <= step_sum[23:0];
      end
    end
  end

  // Hand the step to the chip NCO in the eighth cycle after the dump, if the correction's carrier part was loaded
  assign step_load = strobe[6] && taken;

endmodule
