// Delayed chip position and linear interpolation

module delay_interpolator (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [15:0]        code_length,
  input  logic [14:0]        last_chip,
  input  logic               apply,
  input  logic [23:0]        shadow_delay,
  input  logic [23:0]        position0,
  input  logic [23:0]        position1,
  output logic [14:0]        chip0,
  output logic [14:0]        next0,
  output logic [14:0]        chip1,
  output logic [14:0]        next1,
  input  logic               bit0,
  input  logic               bit0_next,
  input  logic               bit1,
  input  logic               bit1_next,
  input  logic               active,
  output logic signed [10:0] value0,
  output logic signed [10:0] value1
);

  logic [23:0] delay;
  logic [23:0] delay_used;
  logic [24:0] difference0;
  logic [24:0] difference1;
  logic [14:0] chip0_next;
  logic [14:0] next0_next;
  logic [14:0] chip1_next;
  logic [14:0] next1_next;
  logic [8:0]  fraction0;
  logic [8:0]  fraction1;
  logic [8:0]  fraction0_late;
  logic [8:0]  fraction1_late;

  // Take the shadow delay with sample 0 of the apply cycle
  assign delay_used = apply ? shadow_delay : delay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay <= '0;
    end else if (apply) begin
      delay <= shadow_delay;
    end
  end

  // Subtract the delay from both positions
  always_ff @(posedge clk) begin
    difference0 <= {1'b0, position0} - {1'b0, delay_used};
    difference1 <= {1'b0, position1} - {1'b0, delay_used};
  end

  // Fold a negative difference back into the code period
  function automatic logic [29:0] chip_pair(input logic [24:0] difference, input logic [15:0] length,
                                            input logic [14:0] last);
    logic        negative;
    logic [15:0] raw;
    logic [15:0] wrap;
    logic [15:0] chip;
    logic [15:0] following;
    logic        at_last;
    negative = difference[24];
    raw = difference[24:9];
    wrap = negative ? length : 16'd0;
    chip = raw + wrap;
    following = raw + wrap + 16'd1;
    at_last = negative ? (raw == 16'hFFFF) : (raw[14:0] == last);
    chip_pair = {chip[14:0], at_last ? 15'd0 : following[14:0]};
  endfunction

  assign {chip0_next, next0_next} = chip_pair(difference0, code_length, last_chip);
  assign {chip1_next, next1_next} = chip_pair(difference1, code_length, last_chip);

  always_ff @(posedge clk) begin
    chip0 <= chip0_next;
    next0 <= next0_next;
    chip1 <= chip1_next;
    next1 <= next1_next;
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
      value0 <= active ? interpolate(bit0, bit0_next, fraction0_late) : 11'sd0;
      value1 <= active ? interpolate(bit1, bit1_next, fraction1_late) : 11'sd0;
    end
  end

endmodule
