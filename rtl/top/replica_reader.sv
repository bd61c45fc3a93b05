// Master code replica reader

module replica_reader (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] code_length,
  input  logic        preload,
  output logic        preload_done,
  input  logic        advance_locked,
  input  logic [14:0] advance_chip,
  input  logic [14:0] chip,
  output logic [3:0]  replica,
  output logic        rep_read,
  output logic [8:0]  rep_addr,
  input  logic [63:0] rep_data,
  input  logic        rep_rvalid
);

  logic [8:0]   last_word;
  logic [5:0]   last_bit;
  logic [8:0]   current_index;
  logic [63:0]  current_word;
  logic [63:0]  next_word;
  logic [63:0]  first_word;
  logic         previous_top;
  logic         last_chip;
  logic [1:0]   preload_step;
  logic [1:0]   first_pipe;
  logic         first_arrives;
  logic         pick_last;
  logic         advance;
  logic [8:0]   advance_word;
  logic [5:0]   select;
  logic [128:0] window;
  logic [3:0]   window_bits;
  logic [15:0]  chip_wide;

  assign last_word = 9'((code_length - 16'd1) >> 6);
  assign last_bit  = 6'(code_length - 16'd1);

  // Preload the last word and word 0 before lock
  // Both pass through the next word, and the last word moves on into the current word when word 0 arrives,
  // so the window starts on the last word with word 0 behind it and the first locked sample may fall on
  // either side of the period start.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      preload_step <= 2'd0;
    end else if (!preload) begin
      preload_step <= 2'd0;
    end else if (preload_step != 2'd3) begin
      preload_step <= preload_step + 2'd1;
    end
  end

  assign preload_done = preload_step == 2'd3 && first_pipe == 2'b00 && !rep_rvalid;

  // Move the window when the sample at the stage before the lookup enters a new word
  assign advance_word = advance_chip[14:6];
  assign advance      = advance_locked && advance_word != current_index;

  always_comb begin
    rep_read = 1'b0;
    rep_addr = 9'd0;
    if (preload && preload_step == 2'd0) begin
      rep_read = 1'b1;
      rep_addr = last_word;
    end else if (preload && preload_step == 2'd1) begin
      rep_read = 1'b1;
      rep_addr = 9'd0;
    end else if (advance && advance_word != last_word) begin
      rep_read = 1'b1;
      rep_addr = advance_word + 9'd1;
    end
  end

  // Mark the read of word 0 until its data arrive
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_pipe <= 2'b00;
      pick_last  <= 1'b0;
    end else begin
      first_pipe <= {first_pipe[0], preload && preload_step == 2'd1};
      pick_last  <= first_arrives;
    end
  end

  assign first_arrives = rep_rvalid && first_pipe[1];

  // Fill the window from the read data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_index <= 9'd0;
      previous_top  <= 1'b0;
    end else if (first_arrives) begin
      current_index <= last_word;
    end else if (advance) begin
      current_index <= advance_word;
      previous_top  <= current_word[63];
    end
  end

  // Take word 0 from its register on every advance into it, because sample 0 can step over a last word of
  // one chip, and the next word then still holds the last word
  always_ff @(posedge clk) begin
    if (advance && advance_word == 9'd0) begin
      current_word <= first_word;
    end else if (first_arrives || advance) begin
      current_word <= next_word;
    end
  end

  always_ff @(posedge clk) begin
    if (first_arrives) begin
      first_word <= rep_data;
    end
  end

  // Put word 0 behind the last word at once, because a short last word leaves no time for a read
  always_ff @(posedge clk) begin
    if (rep_rvalid) begin
      next_word <= rep_data;
    end else if (advance && advance_word == last_word) begin
      next_word <= first_word;
    end
  end

  // Pick chips c - 1 to c + 2 of the sample at the lookup stage
  // Once after the preload the window picks the last chip of the code instead, which chip 0 needs as its
  // late chip. No locked sample reaches the lookup before then.
  assign select      = pick_last ? last_bit : chip[5:0];
  assign window      = {next_word, current_word, previous_top};
  assign window_bits = window[{2'b00, select} +: 4];
  assign chip_wide   = {1'b0, chip};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_chip <= 1'b0;
    end else if (pick_last) begin
      last_chip <= window_bits[1];
    end
  end

  always_ff @(posedge clk) begin
    replica[0] <= chip == 15'd0 ? last_chip : window_bits[0];
    replica[1] <= window_bits[1];
    replica[2] <= chip_wide + 16'd1 == code_length ? first_word[0] : window_bits[2];
    replica[3] <= chip_wide + 16'd1 == code_length ? first_word[1]
                : chip_wide + 16'd2 == code_length ? first_word[0]
                : window_bits[3];
  end

endmodule
