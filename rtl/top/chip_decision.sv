// Chip decision

module chip_decision (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               active,
  input  logic               drained,
  input  logic signed [11:0] y_i0,
  input  logic signed [11:0] y_i1,
  input  logic               middle0,
  input  logic               middle1,
  input  logic               boundary0,
  input  logic               boundary1,
  input  logic        [14:0] chip0,
  input  logic        [14:0] chip1,
  output logic        [3:0]  sequence0,
  output logic        [15:0] history,
  output logic        [1:0]  dec_valid,
  output logic        [1:0]  dec_bit,
  output logic        [14:0] dec_index0,
  output logic        [14:0] dec_index1,
  output logic               dec_first
);

  logic signed [14:0] chip_sum;
  logic               middle_seen;
  logic        [3:0]  open_sequence;
  logic        [3:0]  sequence1;
  logic signed [14:0] start1;
  logic               seen1;
  logic signed [14:0] sum0;
  logic signed [14:0] sum1;
  logic               seen0_after;
  logic               seen1_after;
  logic               bit0;
  logic               bit1;
  logic        [15:0] history_next;
  logic               enable;

  // Add a sample to the open chip
  // The sum covers every sample of the chip until one falls in the middle half, restarts there and from then
  // on takes only middle samples, so it ends as the middle sum, or as the full sum of a chip without one.
  // Eight samples of 2,048 at most fit the 15 bits, because the step is at least an eighth of a chip.
  function automatic logic signed [14:0] chip_add(input logic signed [14:0] sum, input logic seen,
                                                  input logic middle, input logic signed [11:0] value);
    logic signed [14:0] base;
    logic signed [14:0] term;
    base = (middle && !seen) ? 15'sd0 : sum;
    term = (middle || !seen) ? 15'(value) : 15'sd0;
    return base + term;
  endfunction

  assign sum0        = chip_add(chip_sum, middle_seen, middle0, y_i0);
  assign seen0_after = middle_seen || middle0;
  assign start1      = boundary0 ? 15'sd0 : sum0;
  assign seen1       = !boundary0 && seen0_after;
  assign sum1        = chip_add(start1, seen1, middle1, y_i1);
  assign seen1_after = seen1 || middle1;
  assign bit0        = sum0[14];
  assign bit1        = sum1[14];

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

  assign enable = active || open_sequence != 4'd0 || history != 16'd0 || chip_sum != 15'sd0 || middle_seen;

  // Clear the ring only once the correlators hold no sample, since they read it until then
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chip_sum      <= 15'sd0;
      middle_seen   <= 1'b0;
      open_sequence <= 4'd0;
      history       <= 16'd0;
    end else if (enable) begin
      if (!active && drained) begin
        chip_sum      <= 15'sd0;
        middle_seen   <= 1'b0;
        open_sequence <= 4'd0;
        history       <= 16'd0;
      end else if (active) begin
        chip_sum      <= boundary1 ? 15'sd0 : sum1;
        middle_seen   <= !boundary1 && seen1_after;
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

  // The earlier decided chip is always that of sample 0, which sample 1 shares unless a boundary lies between
  always_ff @(posedge clk) begin
    if (active && (boundary0 || boundary1)) begin
      dec_bit[0]  <= boundary0 ? bit0 : bit1;
      dec_bit[1]  <= bit1;
      dec_index0  <= chip0;
      dec_index1  <= chip1;
    end
  end

endmodule
