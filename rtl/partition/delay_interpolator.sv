// Delayed chip position and linear interpolation

module delay_interpolator (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [15:0]        code_length,
  input  logic [14:0]        last_chip,
  input  logic               load,
  input  logic [23:0]        shadow_delay,
  input  logic [23:0]        position0,
  input  logic [23:0]        position1,
  output logic [14:0]        chip,
  output logic               at_last,
  output logic               before_last,
  input  logic               bit_chip,
  input  logic               bit_next,
  input  logic               bit_after,
  input  logic               active,
  output logic signed [10:0] value0,
  output logic signed [10:0] value1
);

  logic [23:0] delay;
  logic [24:0] difference0;
  logic [24:0] difference1;
  logic [14:0] chip0_folded;
  logic [14:0] chip1_folded;
  logic [14:0] next_sum;
  logic        same;
  logic        same_late;
  logic [8:0]  fraction0;
  logic [8:0]  fraction1;
  logic [8:0]  fraction0_late;
  logic [8:0]  fraction1_late;

  // Take the shadow delay one cycle ahead, so that sample 0 of the apply cycle subtracts it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay <= '0;
    end else if (load) begin
      delay <= shadow_delay;
    end
  end

  // Subtract the delay from both positions
  always_ff @(posedge clk) begin
    difference0 <= {1'b0, position0} - {1'b0, delay};
    difference1 <= {1'b0, position1} - {1'b0, delay};
  end

  // Fold a negative difference back into the code period
  function automatic logic [14:0] fold(input logic [24:0] difference, input logic [15:0] length);
    logic [15:0] chip_sum;
    chip_sum = difference[24:9] + (difference[24] ? length : 16'd0);
    fold = chip_sum[14:0];
  endfunction

  assign chip0_folded = fold(difference0, code_length);
  assign chip1_folded = fold(difference1, code_length);
  assign next_sum = chip0_folded + 15'd1;

  // Sample 1 lies on the chip of sample 0 or the one after, so three chips serve both samples. Flag the two
  // chips after which the code wraps to chip 0.
  always_ff @(posedge clk) begin
    chip <= chip0_folded;
    at_last <= chip0_folded == last_chip;
    before_last <= next_sum == last_chip;
    same <= chip1_folded == chip0_folded;
    same_late <= same;
    fraction0 <= difference0[8:0];
    fraction1 <= difference1[8:0];
    fraction0_late <= fraction0;
    fraction1_late <= fraction1;
  end

  // Interpolate between the chip and the next one, zero while muted
  function automatic logic signed [10:0] interpolate(input logic first, input logic second,
                                                    input logic [8:0] fraction);
    logic signed [10:0] twice;
    twice = $signed({1'b0, fraction, 1'b0});
    case ({first, second})
      2'b00: interpolate = 11'sd512;
      2'b11: interpolate = -11'sd512;
      2'b01: interpolate = 11'sd512 - twice;
      default: interpolate = twice - 11'sd512;
    endcase
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      value0 <= '0;
      value1 <= '0;
    end else begin
      value0 <= active ? interpolate(bit_chip, bit_next, fraction0_late) : 11'sd0;
      if (!active) begin
        value1 <= '0;
      end else if (same_late) begin
        value1 <= interpolate(bit_chip, bit_next, fraction1_late);
      end else begin
        value1 <= interpolate(bit_next, bit_after, fraction1_late);
      end
    end
  end

endmodule
