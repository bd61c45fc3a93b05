// Code commit and broadcast

module commit_broadcast (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        abort,
  input  logic [14:0] last_chip,
  output logic        buffer_read,
  output logic [9:0]  buffer_addr,
  input  logic [31:0] buffer_rdata,
  output logic        master_write,
  output logic [8:0]  master_addr,
  output logic [63:0] master_wdata,
  output logic        code_valid,
  output logic        code_first,
  output logic [15:0] code_data,
  output logic        commit_done
);

  // Each master word takes a round of four cycles. Capture words 2m and 2m+1 are read in slots 0
  // and 1 and arrive in slots 2 and 3. In the next round the word is written to the master store
  // in slot 0 and sent as beat s in slot s.
  logic [8:0]  last_word;
  logic        active;
  logic        reading;
  logic        sending;
  logic [1:0]  slot;
  logic [8:0]  round;
  logic [8:0]  write_addr;
  logic [63:0] assembled;
  logic        final_round;
  logic        high_blank;

  assign last_word = last_chip[14:6];
  assign final_round = sending & ~reading;

  // Count rounds and slots
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      reading <= 1'b0;
      sending <= 1'b0;
      slot <= 2'd0;
      round <= 9'd0;
    end else if (abort) begin
      active <= 1'b0;
      reading <= 1'b0;
      sending <= 1'b0;
    end else if (start) begin
      active <= 1'b1;
      reading <= 1'b1;
      sending <= 1'b0;
      slot <= 2'd0;
      round <= 9'd0;
    end else if (active) begin
      slot <= slot + 2'd1;
      if (slot == 2'd3) begin
        round <= round + 9'd1;
        sending <= reading;
        if (round == last_word) begin
          reading <= 1'b0;
        end
        if (final_round) begin
          active <= 1'b0;
        end
      end
    end
  end

  // Read the capture words
  assign buffer_read = active & reading & ~slot[1];
  assign buffer_addr = {round, slot[0]};

  // Assemble the master word
  // Capture word 2m+1 lies past the period when the last master word holds 32 chips or fewer,
  // so its half is blanked.
  assign high_blank = (round == last_word) & ~last_chip[5];

  always_ff @(posedge clk) begin
    if (active && reading && slot == 2'd2) begin
      assembled[31:0] <= buffer_rdata;
    end
  end

  always_ff @(posedge clk) begin
    if (active && reading && slot == 2'd3) begin
      assembled[63:32] <= high_blank ? 32'd0 : buffer_rdata;
      write_addr <= round;
    end
  end

  // Write the master store
  assign master_write = active & sending & (slot == 2'd0);
  assign master_addr = write_addr;
  assign master_wdata = assembled;

  // Send the beats
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code_valid <= 1'b0;
      code_first <= 1'b0;
    end else if (abort) begin
      code_valid <= 1'b0;
      code_first <= 1'b0;
    end else begin
      code_valid <= active & sending;
      code_first <= active & sending & (slot == 2'd0) & (write_addr == 9'd0);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code_data <= 16'd0;
    end else if (active && sending) begin
      code_data <= assembled[16 * slot +: 16];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_done <= 1'b0;
    end else begin
      commit_done <= active & final_round & (slot == 2'd3) & ~abort;
    end
  end

endmodule
