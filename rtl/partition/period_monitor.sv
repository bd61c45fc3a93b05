// Code length from the position stream

module period_monitor (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        valid,
  input  logic        code_first,
  input  logic [23:0] position0,
  input  logic [23:0] position1,
  output logic [15:0] code_length,
  output logic [14:0] last_chip,
  output logic [8:0]  last_word,
  output logic        length_known
);

  logic        consecutive;
  logic [23:0] position_before;
  logic        wrap_between;
  logic        wrap_within;
  logic [14:0] final_chip;

  // Take the chip just before each period start as chip N - 1. A sample advances less than one chip, so the
  // last chip of a period is never skipped and the first position of a period lies in chip 0. A period start
  // is a wrap from chip N - 1, which is 255 or more, into chip 0; a correction that lowers the chip rate can
  // move a position back by less than 48 chips without a wrap, and that fall is no period start.
  assign wrap_between = valid && consecutive && (position0 < position_before) && (position0[23:9] == 15'd0)
                     && (position_before[23:9] >= 15'd255);
  assign wrap_within = valid && (position1 < position0) && (position1[23:9] == 15'd0)
                    && (position0[23:9] >= 15'd255);
  assign final_chip = wrap_within ? position0[23:9] : position_before[23:9];

  // Compare positions of two cycles only from code_first until the positions stop. The top runs the partition
  // clock in every cycle from commit through lock, but outside them only around register accesses, and the first
  // position after such a gap would be compared with one from before it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      consecutive <= 1'b0;
    end else if (!valid) begin
      consecutive <= 1'b0;
    end else if (code_first) begin
      consecutive <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (valid) begin
      position_before <= position1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code_length <= '0;
      last_chip <= '0;
      last_word <= '0;
      length_known <= 1'b0;
    end else if (wrap_between || wrap_within) begin
      code_length <= {1'b0, final_chip} + 16'd1;
      last_chip <= final_chip;
      last_word <= final_chip[14:6];
      length_known <= 1'b1;
    end
  end

endmodule
