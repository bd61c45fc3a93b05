// Chip decision

module chip_decision (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               active,
  input  logic signed [11:0] y_i0,
  input  logic signed [11:0] y_i1,
  input  logic               boundary0,
  input  logic               boundary1,
  input  logic        [14:0] chip0,
  input  logic        [14:0] chip1,
  output logic        [3:0]  sequence0,
  output logic        [3:0]  sequence1,
  output logic        [15:0] history,
  output logic        [1:0]  dec_valid,
  output logic        [1:0]  dec_bit,
  output logic        [14:0] dec_index0,
  output logic        [14:0] dec_index1,
  output logic               dec_first
);

  logic signed [15:0] chip_sum;
  logic        [3:0]  open_sequence;
  logic signed [15:0] sum0;
  logic signed [15:0] sum1;
  logic               bit0;
  logic               bit1;
  logic        [15:0] history_next;
  logic               enable;

  // Sum y_i over the open chip
  assign sum0 = chip_sum + 16'(y_i0);
  assign sum1 = (boundary0 ? 16'sd0 : sum0) + 16'(y_i1);
  assign bit0 = sum0[15];
  assign bit1 = sum1[15];

  // Number the chips from the start of pull-in
  assign sequence0 = open_sequence;
  assign sequence1 = open_sequence + 4'(boundary0);

  // Record each decision in a ring of the last 16 chips
  // The ring starts cleared, so a chip before the first one reads as +1.
  always_comb begin
    history_next = history;
    if (boundary0) begin
      history_next[sequence0] = bit0;
    end
    if (boundary1) begin
      history_next[sequence1] = bit1;
    end
  end

  assign enable = active || open_sequence != 4'd0 || history != 16'd0 || chip_sum != 16'sd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chip_sum      <= 16'sd0;
      open_sequence <= 4'd0;
      history       <= 16'd0;
    end else if (enable) begin
      if (!active) begin
        chip_sum      <= 16'sd0;
        open_sequence <= 4'd0;
        history       <= 16'd0;
      end else begin
        chip_sum      <= boundary1 ? 16'sd0 : sum1;
        open_sequence <= open_sequence + 4'(boundary0) + 4'(boundary1);
        history       <= history_next;
      end
    end
  end

  // Present up to two decisions, the earlier in slot 0, and mark the decision of chip 0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dec_valid <= 2'b00;
      dec_first <= 1'b0;
    end else begin
      dec_valid <= active ? {boundary0 && boundary1, boundary0 || boundary1} : 2'b00;
      dec_first <= active && ((boundary0 && chip0 == 15'd0) || (boundary1 && chip1 == 15'd0));
    end
  end

  always_ff @(posedge clk) begin
    if (active && (boundary0 || boundary1)) begin
      dec_bit[0]  <= boundary0 ? bit0 : bit1;
      dec_bit[1]  <= bit1;
      dec_index0  <= boundary0 ? chip0 : chip1;
      dec_index1  <= chip1;
    end
  end

endmodule
