// Code prefetch buffer of one target

module code_prefetch (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] code_length,
  input  logic [14:0] last_chip,
  input  logic [8:0]  last_word,
  input  logic [63:0] word0,
  input  logic        fetch,
  input  logic        shadow_valid,
  input  logic [14:0] shadow_chip,
  input  logic        prepare,
  input  logic        copy,
  input  logic        active,
  input  logic [14:0] chip,
  input  logic        at_last,
  input  logic        before_last,
  output logic        bit_chip,
  output logic        bit_next,
  output logic        bit_after,
  output logic        spare_ready,
  output logic        request,
  output logic [8:0]  request_word,
  input  logic        grant,
  input  logic        response_valid,
  input  logic [8:0]  response_word,
  input  logic [63:0] response_data,
  output logic        busy
);

  // Entries 0 and 1 are the current pair, 2 and 3 the pair for the next step
  typedef enum logic [1:0] {
    SPARE_IDLE,
    SPARE_ARMED,
    SPARE_SET
  } spare_t;

  logic [8:0]  word_index [4];
  logic        loaded [4];
  logic        asked [4];
  logic [63:0] word_data [4];
  logic        newer;
  spare_t      spare_state;

  logic [8:0]  index_next [4];
  logic        loaded_next [4];
  logic        asked_next [4];
  logic        fill [4];
  logic        take_spare;
  logic        newer_next;
  spare_t      spare_next;
  logic        request_next;
  logic [8:0]  request_word_next;
  logic        granted;
  logic        granted_late;

  logic [16:0] base_difference;
  logic [14:0] base_chip;
  logic [8:0]  base_word;
  logic [8:0]  base_following;
  logic        base_ready;
  logic        older;
  logic [8:0]  advance_word;
  logic        advance;
  logic        wrap_skip;
  logic [8:0]  chip_word;
  logic [5:0]  chip_offset;
  logic        in_first;
  logic        following_first;
  logic [63:0] chip_data;
  logic [1:0]  following_data;
  logic [63:0] window_next;
  logic [63:0] window_after;
  logic        reaches_following;
  logic [3:0]  need;
  logic [3:0]  matched;

  // Place the earliest chip of the apply cycle, two chips before the delay folded into the period
  assign base_difference = {1'b0, code_length} - 17'd2 - {2'b0, shadow_chip};
  assign base_chip = base_difference[16] ? last_chip : base_difference[14:0];

  // Register the two words a cycle after the shadow delay arrives
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      base_ready <= 1'b0;
    end else begin
      base_ready <= (spare_state == SPARE_ARMED) && shadow_valid && !fetch;
    end
  end

  always_ff @(posedge clk) begin
    if (spare_state == SPARE_ARMED) begin
      base_word <= base_chip[14:6];
      base_following <= (base_chip[14:6] == last_word) ? 9'd0 : base_chip[14:6] + 9'd1;
    end
  end

  // Move on when sample 0 enters the newer word
  assign older = ~newer;
  assign advance_word = (word_index[{1'b0, newer}] == last_word) ? 9'd0 : word_index[{1'b0, newer}] + 9'd1;
  assign advance = active && !copy && (chip_word == word_index[{1'b0, newer}]);

  // Sample 0 can step over a last word of one chip straight into word 0
  assign wrap_skip = active && !copy && (chip_word == 9'd0) && (word_index[{1'b0, older}] != 9'd0)
                     && (word_index[{1'b0, newer}] != 9'd0);

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      index_next[e] = word_index[e];
      loaded_next[e] = loaded[e];
      asked_next[e] = asked[e];
      fill[e] = 1'b0;
    end
    take_spare = 1'b0;
    newer_next = newer;
    spare_next = spare_state;

    // Fill every waiting entry that holds the returned word
    for (int e = 0; e < 4; e++) begin
      matched[e] = response_valid && !loaded[e] && (word_index[e] == response_word);
      if (matched[e]) begin
        loaded_next[e] = 1'b1;
        fill[e] = 1'b1;
      end
    end

    // Aim the older entry one word past the newer, with word 0 always at hand
    if (advance) begin
      index_next[{1'b0, older}] = advance_word;
      loaded_next[{1'b0, older}] = advance_word == 9'd0;
      asked_next[{1'b0, older}] = 1'b0;
      fill[{1'b0, older}] = 1'b0;
      newer_next = older;
    end else if (wrap_skip) begin
      index_next[{1'b0, older}] = 9'd0;
      loaded_next[{1'b0, older}] = 1'b1;
      asked_next[{1'b0, older}] = 1'b0;
      fill[{1'b0, older}] = 1'b0;
      index_next[{1'b0, newer}] = 9'd1;
      loaded_next[{1'b0, newer}] = 1'b0;
      asked_next[{1'b0, newer}] = 1'b0;
      fill[{1'b0, newer}] = 1'b0;
    end

    // Hand the spare pair over at the apply cycle
    if (copy) begin
      take_spare = 1'b1;
      for (int e = 0; e < 2; e++) begin
        index_next[e] = index_next[e + 2];
        loaded_next[e] = loaded_next[e + 2];
        asked_next[e] = asked_next[e + 2];
        fill[e] = 1'b0;
      end
      newer_next = 1'b1;
      spare_next = SPARE_IDLE;
      for (int e = 2; e < 4; e++) begin
        loaded_next[e] = 1'b0;
        asked_next[e] = 1'b0;
        fill[e] = 1'b0;
      end
    end

    // Arm on seq_fetch, then aim the spare pair once the shadow delay is in
    if (fetch) begin
      spare_next = SPARE_ARMED;
      for (int e = 2; e < 4; e++) begin
        loaded_next[e] = 1'b0;
        asked_next[e] = 1'b0;
        fill[e] = 1'b0;
      end
    end else if ((spare_state == SPARE_ARMED) && base_ready && prepare) begin
      spare_next = SPARE_SET;
      index_next[2] = base_word;
      index_next[3] = base_following;
      loaded_next[2] = base_word == 9'd0;
      loaded_next[3] = base_following == 9'd0;
      asked_next[2] = 1'b0;
      asked_next[3] = 1'b0;
      fill[2] = 1'b0;
      fill[3] = 1'b0;
    end

    // Ask for one missing word at a time, current pair first
    for (int e = 0; e < 4; e++) begin
      need[e] = !loaded_next[e] && !asked_next[e] && ((e < 2) ? active : (spare_next == SPARE_SET));
    end
    request_next = request && !grant;
    request_word_next = request_word;
    if (!request_next) begin
      for (int e = 3; e >= 0; e--) begin
        if (need[e]) begin
          request_next = 1'b1;
          request_word_next = index_next[e];
        end
      end
      for (int e = 0; e < 4; e++) begin
        if (need[e] && (index_next[e] == request_word_next)) begin
          asked_next[e] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int e = 0; e < 4; e++) begin
        word_index[e] <= '0;
        loaded[e] <= 1'b0;
        asked[e] <= 1'b0;
      end
      newer <= 1'b1;
      spare_state <= SPARE_IDLE;
      request <= 1'b0;
      request_word <= '0;
      granted <= 1'b0;
      granted_late <= 1'b0;
    end else begin
      for (int e = 0; e < 4; e++) begin
        word_index[e] <= index_next[e];
        loaded[e] <= loaded_next[e];
        asked[e] <= asked_next[e];
      end
      newer <= newer_next;
      spare_state <= spare_next;
      request <= request_next;
      request_word <= request_word_next;
      granted <= request && grant;
      granted_late <= granted;
    end
  end

  // Load word data from the code copy, or from the spare pair at the apply cycle
  for (genvar e = 0; e < 2; e++) begin : g_current
    always_ff @(posedge clk) begin
      if (take_spare) begin
        word_data[e] <= matched[e + 2] ? response_data : word_data[e + 2];
      end else if (fill[e]) begin
        word_data[e] <= response_data;
      end
    end
  end

  for (genvar e = 2; e < 4; e++) begin : g_spare
    always_ff @(posedge clk) begin
      if (fill[e]) begin
        word_data[e] <= response_data;
      end
    end
  end

  assign spare_ready = (spare_state == SPARE_SET) && loaded[2] && loaded[3];
  assign busy = request || granted || granted_late;

  // Pick the word of the chip from word 0 or the current pair, and the first two chips of the word after it
  assign chip_word = chip[14:6];
  assign chip_offset = chip[5:0];
  assign in_first = chip_word == word_index[0];
  assign following_first = word_index[0] == chip_word + 9'd1;
  assign chip_data = (chip_word == 9'd0) ? word0 : (in_first ? word_data[0] : word_data[1]);
  assign following_data = following_first ? word_data[0][1:0] : word_data[1][1:0];

  // Shift the word so the chip and the two after it fall at bit 0, and wrap to chip 0 after chip N - 1
  assign window_next = {following_data[0], chip_data[63:1]};
  assign window_after = {following_data, chip_data[63:2]};

  always_ff @(posedge clk) begin
    bit_chip <= chip_data[chip_offset];
    bit_next <= at_last ? word0[0] : window_next[chip_offset];
    if (at_last) begin
      bit_after <= word0[1];
    end else if (before_last) begin
      bit_after <= word0[0];
    end else begin
      bit_after <= window_after[chip_offset];
    end
  end

  // Check that an active target reads only loaded words
  function automatic logic usable(input logic [8:0] word, input logic [8:0] index0, input logic ready0,
                                  input logic [8:0] index1, input logic ready1);
    usable = (word == 9'd0) || ((word == index0) && ready0) || ((word == index1) && ready1);
  endfunction

  assign reaches_following = (chip_offset >= 6'd62) && !at_last && !before_last;

  assert property (@(posedge clk) disable iff (!rst_n)
    active |-> usable(chip_word, word_index[0], loaded[0], word_index[1], loaded[1])
            && (!reaches_following || usable(chip_word + 9'd1, word_index[0], loaded[0], word_index[1], loaded[1])));

endmodule
