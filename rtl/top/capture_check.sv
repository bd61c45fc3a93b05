// Period capture and check

module capture_check (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [2:0]  state,
  input  logic [14:0] last_chip,
  input  logic [15:0] check_threshold,
  input  logic [1:0]  dec_valid,
  input  logic [1:0]  dec_bit,
  input  logic [14:0] dec_index0,
  input  logic [14:0] dec_index1,
  input  logic        period_start,
  output logic        buffer_read,
  output logic        buffer_write,
  output logic [9:0]  buffer_addr,
  output logic [31:0] buffer_wdata,
  input  logic [31:0] buffer_rdata,
  output logic        capture_done,
  output logic        check_done,
  output logic        check_pass,
  output logic [15:0] mismatches
);

  localparam logic [2:0] STATE_CAPTURE = 3'd3;
  localparam logic [2:0] STATE_CHECK = 3'd4;
  localparam logic [2:0] STATE_COMMIT = 3'd5;

  // Register the decisions
  logic        collect;
  logic [1:0]  in_valid;
  logic        in_start;
  logic [1:0]  in_bit;
  logic [14:0] in_index0;
  logic [14:0] in_index1;
  logic [2:0]  state_q;
  logic        acquiring;

  assign collect = (state == STATE_CAPTURE) | (state == STATE_CHECK) | (state == STATE_COMMIT);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= 3'd0;
    end else begin
      state_q <= state;
    end
  end

  // Clear the valid bits as the state leaves acquisition to avoid repeating the last decisions.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 2'b00;
      in_start <= 1'b0;
    end else if (collect || in_valid != 2'b00 || in_start) begin
      in_valid <= dec_valid & {2{collect}};
      in_start <= period_start & collect;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_bit <= 2'b00;
      in_index0 <= 15'd0;
      in_index1 <= 15'd0;
    end else if (collect) begin
      in_bit <= dec_bit;
      in_index0 <= dec_index0;
      in_index1 <= dec_index1;
    end
  end

  assign acquiring = (state_q == STATE_CAPTURE) | (state_q == STATE_CHECK) | (state_q == STATE_COMMIT);

  // Flag word and period ends
  logic [1:0]  flag_valid;
  logic        flag_start;
  logic        flag_capture;
  logic        flag_check;
  logic [1:0]  flag_bit;
  logic [1:0]  flag_first;
  logic [1:0]  flag_last;
  logic [1:0]  flag_end;
  logic [4:0]  flag_pos0;
  logic [4:0]  flag_pos1;
  logic [9:0]  flag_word0;
  logic [9:0]  flag_word1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flag_valid <= 2'b00;
      flag_start <= 1'b0;
      flag_capture <= 1'b0;
      flag_check <= 1'b0;
      flag_bit <= 2'b00;
      flag_first <= 2'b00;
      flag_last <= 2'b00;
      flag_end <= 2'b00;
      flag_pos0 <= 5'd0;
      flag_pos1 <= 5'd0;
      flag_word0 <= 10'd0;
      flag_word1 <= 10'd0;
    end else if (acquiring) begin
      flag_valid <= in_valid;
      flag_start <= in_start;
      flag_capture <= state_q == STATE_CAPTURE;
      flag_check <= state_q == STATE_CHECK;
      flag_bit <= in_bit;
      flag_first[0] <= in_index0 == 15'd0;
      flag_first[1] <= in_index1 == 15'd0;
      flag_last[0] <= in_index0 == last_chip;
      flag_last[1] <= in_index1 == last_chip;
      flag_end[0] <= (in_index0 == last_chip) | (in_index0[4:0] == 5'd31);
      flag_end[1] <= (in_index1 == last_chip) | (in_index1[4:0] == 5'd31);
      flag_pos0 <= in_index0[4:0];
      flag_pos1 <= in_index1[4:0];
      flag_word0 <= in_index0[14:5];
      flag_word1 <= in_index1[14:5];
    end else begin
      flag_valid <= 2'b00;
      flag_start <= 1'b0;
    end
  end

  // Track the periods
  // The state arrives aligned with the decisions. A chip 0 decided in capture starts the writer,
  // and every period is written until a chip 0 comes with the state in check. That period is
  // compared. A chip 0 that began before the change to capture may start the writer one period
  // early, and the next period then overwrites it. After a checked period the writer captures
  // again at once, because a failed check returns to capture before the state shows it.
  logic running;
  logic checking;
  logic stop;
  logic start0;
  logic start1;
  logic take0;
  logic take1;
  logic done0;
  logic done1;
  logic period_next;

  assign stop = check_done & check_pass;
  assign start0 = ~running & flag_capture & flag_start & flag_valid[0] & flag_first[0];
  assign start1 = ~running & flag_capture & flag_start & ~start0 & flag_valid[1] & flag_first[1];
  assign take0 = flag_valid[0] & (running | start0);
  assign take1 = flag_valid[1] & (running | start0 | start1);
  assign done0 = take0 & flag_end[0];
  assign done1 = take1 & flag_end[1];
  assign period_next = running & ((take0 & flag_first[0]) | (take1 & flag_first[1]));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      checking <= 1'b0;
    end else if (!acquiring || stop) begin
      running <= 1'b0;
      checking <= 1'b0;
    end else if (start0 || start1) begin
      running <= 1'b1;
      checking <= 1'b0;
    end else if (period_next) begin
      checking <= ~checking & flag_check;
    end
  end

  // Pack decisions into words
  logic [31:0] packed_bits;
  logic [31:0] base;
  logic [31:0] bits0;
  logic [31:0] bits1;
  logic [31:0] packed_next;
  logic [31:0] word_next;

  always_comb begin
    bits0 = 32'd0;
    bits1 = 32'd0;
    bits0[flag_pos0] = take0 & flag_bit[0];
    bits1[flag_pos1] = take1 & flag_bit[1];
    base = (start0 | start1) ? 32'd0 : packed_bits;
    word_next = done0 ? (base | bits0) : (base | bits0 | bits1);
    if (done0) begin
      packed_next = done1 ? 32'd0 : bits1;
    end else if (done1) begin
      packed_next = 32'd0;
    end else begin
      packed_next = base | bits0 | bits1;
    end
  end

  always_ff @(posedge clk) begin
    if (take0 || take1) begin
      packed_bits <= packed_next;
    end
  end

  // Hold completed words
  // A period whose last word holds one chip can complete two words in one cycle. The second one
  // has only bit 0 and waits in the spill register, which is free again long before the next
  // word completes (a word is at least 16 cycles). The words that the last decisions complete go
  // on after the state leaves acquisition, so that a check whose period has ended still counts.
  logic        word_valid;
  logic [31:0] word_data;
  logic [9:0]  word_addr;
  logic        word_last;
  logic        word_check;
  logic        spill_valid;
  logic        spill_bit;
  logic [9:0]  spill_addr;
  logic        spill_check;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      spill_valid <= 1'b0;
    end else if (stop) begin
      word_valid <= 1'b0;
      spill_valid <= 1'b0;
    end else begin
      word_valid <= done0 | done1 | spill_valid;
      spill_valid <= done0 & done1;
    end
  end

  always_ff @(posedge clk) begin
    if (done0 || done1) begin
      word_data <= word_next;
      word_addr <= done0 ? flag_word0 : flag_word1;
      word_last <= done0 ? flag_last[0] : flag_last[1];
      word_check <= checking;
    end else if (spill_valid) begin
      word_data <= {31'd0, spill_bit};
      word_addr <= spill_addr;
      word_last <= 1'b1;
      word_check <= spill_check;
    end
  end

  always_ff @(posedge clk) begin
    if (done0 && done1) begin
      spill_bit <= flag_bit[1];
      spill_addr <= flag_word1;
      spill_check <= checking;
    end
  end

  // Write or read the buffer
  assign buffer_write = word_valid & ~word_check;
  assign buffer_read = word_valid & word_check;
  assign buffer_addr = word_addr;
  assign buffer_wdata = word_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_done <= 1'b0;
    end else begin
      capture_done <= buffer_write & word_last;
    end
  end

  // Align decisions with read data
  logic        read1_valid;
  logic        read1_last;
  logic [31:0] read1_data;
  logic        read2_valid;
  logic        read2_last;
  logic [31:0] read2_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read1_valid <= 1'b0;
      read2_valid <= 1'b0;
    end else begin
      read1_valid <= buffer_read;
      read2_valid <= read1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (buffer_read) begin
      read1_last <= word_last;
      read1_data <= word_data;
    end
  end

  always_ff @(posedge clk) begin
    if (read1_valid) begin
      read2_last <= read1_last;
      read2_data <= read1_data;
    end
  end

  // Count differing chips
  logic [31:0] difference;
  logic [3:0]  part_count [4];
  logic        count_valid;
  logic        count_last;
  logic [3:0]  count_part [4];

  assign difference = read2_data ^ buffer_rdata;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      part_count[p] = 4'd0;
      for (int b = 0; b < 8; b++) begin
        part_count[p] = part_count[p] + {3'd0, difference[8 * p + b]};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_valid <= 1'b0;
    end else begin
      count_valid <= read2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (read2_valid) begin
      count_last <= read2_last;
      for (int p = 0; p < 4; p++) begin
        count_part[p] <= part_count[p];
      end
    end
  end

  // Accumulate and judge
  // Every captured period starts the count again, which also drops the count of a check cut short.
  logic [5:0]  word_count;
  logic [15:0] running_count;
  logic [15:0] total;

  assign word_count = {2'd0, count_part[0]} + {2'd0, count_part[1]} + {2'd0, count_part[2]} + {2'd0, count_part[3]};
  assign total = running_count + {10'd0, word_count};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running_count <= 16'd0;
    end else if (start0 || start1 || (count_valid && count_last)) begin
      running_count <= 16'd0;
    end else if (count_valid) begin
      running_count <= total;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_done <= 1'b0;
    end else begin
      check_done <= count_valid & count_last;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mismatches <= 16'd0;
      check_pass <= 1'b0;
    end else if (count_valid && count_last) begin
      mismatches <= total;
      check_pass <= total <= check_threshold;
    end
  end

  // Check the word timing
  assert property (@(posedge clk) disable iff (!rst_n) acquiring |-> !(spill_valid && (done0 || done1)))
    else $error("capture_check: word completed while the spill register was full");
  assert property (@(posedge clk) disable iff (!rst_n) acquiring |-> !(stop && (done0 || done1 || word_valid)))
    else $error("capture_check: a word completed before the check verdict");

endmodule
