// Code copy with word 0 register and read arbiter

module code_copy #(
  parameter int TARGETS = 3
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    clock_on,
  input  logic                    beat_valid,
  input  logic                    beat_first,
  input  logic [15:0]             beat_data,
  input  logic [8:0]              last_word,
  input  logic                    length_known,
  input  logic [TARGETS-1:0]      request,
  input  logic [TARGETS-1:0][8:0] request_word,
  input  logic [TARGETS-1:0]      target_ready,
  output logic [TARGETS-1:0]      grant,
  output logic [TARGETS-1:0]      response_valid,
  output logic [8:0]              response_word,
  output logic [63:0]             response_data,
  output logic [63:0]             word0,
  output logic                    code_valid,
  output logic                    busy,
  input  logic                    hold,
  input  logic                    bist_en,
  input  logic                    bist_read,
  input  logic                    bist_write,
  input  logic [8:0]              bist_addr,
  input  logic [63:0]             bist_wdata,
  output logic [63:0]             bist_rdata
);

  logic [1:0]         beat;
  logic [1:0]         beat_position;
  logic [8:0]         word_count;
  logic [47:0]        partial;
  logic               write_pending;
  logic [8:0]         write_word;
  logic [63:0]        write_data;
  logic [9:0]         words_written;
  logic               issue_write;
  logic               issue_read;
  logic [8:0]         read_word;
  logic [TARGETS-1:0] read_target;
  logic [TARGETS-1:0] reading;
  logic [TARGETS-1:0] returning;
  logic [8:0]         reading_word;
  logic [8:0]         returning_word;
  logic               read_valid;
  logic               word_done;

  // Collect four beats into a word, from word 0 again on code_first
  assign beat_position = beat_first ? 2'd0 : beat;
  assign word_done = beat_valid && (beat_position == 2'd3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat <= '0;
      word_count <= '0;
    end else if (beat_valid) begin
      beat <= beat_position + 2'd1;
      if (beat_first) begin
        word_count <= '0;
      end else if (word_done) begin
        word_count <= word_count + 9'd1;
      end
    end
  end

  // Write each beat by a fixed slice. A part-select at a variable offset on the left reads back from netlist
  // writers as an out-of-range shift, which some simulators fill with unknowns.
  always_ff @(posedge clk) begin
    if (beat_valid && !word_done) begin
      case (beat_position)
        2'd0: partial[15:0] <= beat_data;
        2'd1: partial[31:16] <= beat_data;
        default: partial[47:32] <= beat_data;
      endcase
    end
  end

  // Queue the finished word for the code copy and keep word 0 aside
  always_ff @(posedge clk) begin
    if (word_done) begin
      write_word <= word_count;
      write_data <= {beat_data, partial};
    end
  end

  always_ff @(posedge clk) begin
    if (word_done && (word_count == 9'd0)) begin
      word0 <= {beat_data, partial};
    end
  end

  // Count the words written since code_first, which make the code whole at word M - 1. BIST overwrites the copy.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
      words_written <= '0;
    end else begin
      if (word_done) begin
        write_pending <= 1'b1;
      end else if (issue_write) begin
        write_pending <= 1'b0;
      end
      if ((beat_valid && beat_first) || hold) begin
        words_written <= '0;
      end else if (issue_write) begin
        words_written <= {1'b0, write_word} + 10'd1;
      end
    end
  end

  assign code_valid = length_known && (words_written == {1'b0, last_word} + 10'd1);

  // Grant the broadcast write first, then the lowest-numbered ready target
  assign issue_write = write_pending && !hold;

  always_comb begin
    read_target = '0;
    read_word = '0;
    for (int k = TARGETS - 1; k >= 0; k--) begin
      if (request[k] && target_ready[k]) begin
        read_target = '0;
        read_target[k] = 1'b1;
        read_word = request_word[k];
      end
    end
    if (issue_write || hold || !clock_on) begin
      read_target = '0;
    end
  end

  assign issue_read = |read_target;
  assign grant = read_target;

  sram_512x64 u_code_copy (
    .clk        (clk),
    .rst_n      (rst_n),
    .read       (issue_read),
    .write      (issue_write),
    .addr       (issue_write ? write_word : read_word),
    .wdata      (write_data),
    .rdata      (response_data),
    .rvalid     (read_valid),
    .hold       (hold),
    .bist_en    (bist_en),
    .bist_read  (bist_read),
    .bist_write (bist_write),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata),
    .bist_rdata (bist_rdata)
  );

  // Follow each read to its target
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading <= '0;
      returning <= '0;
    end else begin
      reading <= read_target;
      returning <= reading;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_read) begin
      reading_word <= read_word;
    end
    if (|reading) begin
      returning_word <= reading_word;
    end
  end

  assign response_valid = read_valid ? returning : '0;
  assign response_word = returning_word;
  assign busy = write_pending || (|reading) || (|returning);

  // Check that a finished word never overtakes one still waiting
  assert property (@(posedge clk) disable iff (!rst_n) word_done |-> !write_pending || issue_write);
  assert property (@(posedge clk) disable iff (!rst_n) read_valid == (|returning));

endmodule
