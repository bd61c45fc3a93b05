// Early, prompt and late correlators

module correlator (
  input  logic               clk,
  input  logic               rst_n,
  input  logic        [15:0] code_length,
  input  logic               active,
  output logic               holding,
  input  logic               locked,
  input  logic               dump_first,
  input  logic               dump_last,
  input  logic signed [11:0] y_i0,
  input  logic signed [11:0] y_q0,
  input  logic signed [11:0] y_i1,
  input  logic signed [11:0] y_q1,
  input  logic               half0,
  input  logic               half1,
  input  logic               boundary0,
  input  logic        [14:0] chip0,
  input  logic        [3:0]  sequence0,
  input  logic        [15:0] history,
  input  logic               preload,
  output logic               preload_done,
  output logic               dump_valid,
  output logic signed [23:0] early,
  output logic signed [23:0] prompt_i,
  output logic signed [23:0] prompt_q,
  output logic signed [23:0] late,
  output logic               rep_read,
  output logic        [8:0]  rep_addr,
  input  logic        [63:0] rep_data,
  input  logic               rep_rvalid
);

  localparam int HOLD = 5;

  typedef struct packed {
    logic               locked;
    logic               dump_first;
    logic               dump_last;
    logic signed [11:0] y_i0;
    logic signed [11:0] y_q0;
    logic signed [11:0] y_i1;
    logic signed [11:0] y_q1;
    logic               half0;
    logic               half1;
    logic               boundary0;
    logic        [14:0] chip0;
    logic        [3:0]  sequence0;
  } sample_t;

  sample_t            pipe [HOLD];
  logic    [HOLD-1:0] pipe_active;
  sample_t            entry;
  sample_t            sample;
  logic               sample_active;
  logic        [3:0]  replica;
  logic               early0;
  logic               prompt0;
  logic               late0;
  logic               early1;
  logic               prompt1;
  logic               late1;
  logic        [3:0]  sequence_back;
  logic        [3:0]  decided;
  logic        [3:0]  chips;
  logic        [2:0]  chips1;
  logic signed [21:0] early_sum;
  logic signed [21:0] prompt_i_sum;
  logic signed [21:0] prompt_q_sum;
  logic signed [21:0] late_sum;
  logic signed [21:0] early_total;
  logic signed [21:0] prompt_i_total;
  logic signed [21:0] prompt_q_total;
  logic signed [21:0] late_total;
  logic signed [21:0] early_dump;
  logic signed [21:0] prompt_i_dump;
  logic signed [21:0] prompt_q_dump;
  logic signed [21:0] late_dump;

  // Hold each sample until the decision of its next chip is known
  assign entry = '{locked: locked, dump_first: dump_first, dump_last: dump_last,
                   y_i0: y_i0, y_q0: y_q0, y_i1: y_i1, y_q1: y_q1, half0: half0, half1: half1,
                   boundary0: boundary0, chip0: chip0, sequence0: sequence0};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pipe_active <= '0;
    end else begin
      pipe_active <= {pipe_active[HOLD-2:0], active};
    end
  end

  always_ff @(posedge clk) begin
    if (active) begin
      pipe[0] <= entry;
    end
    for (int k = 1; k < HOLD; k++) begin
      if (pipe_active[k - 1]) begin
        pipe[k] <= pipe[k - 1];
      end
    end
  end

  assign sample        = pipe[HOLD - 1];
  assign sample_active = pipe_active[HOLD - 1];
  assign holding       = pipe_active != '0;

  // Read the master code once locked
  replica_reader u_replica_reader (
    .clk            (clk),
    .rst_n          (rst_n),
    .code_length    (code_length),
    .preload        (preload),
    .preload_done   (preload_done),
    .advance_locked (pipe_active[HOLD - 3] && pipe[HOLD - 3].locked),
    .advance_chip   (pipe[HOLD - 3].chip0),
    .chip           (pipe[HOLD - 2].chip0),
    .replica        (replica),
    .rep_read       (rep_read),
    .rep_addr       (rep_addr),
    .rep_data       (rep_data),
    .rep_rvalid     (rep_rvalid)
  );

  // Choose the replica chips, half a chip either side
  // Both sources give chips c - 1 to c + 2 of sample 0, and sample 1 takes them one on after a boundary.
  assign sequence_back = sample.sequence0 - 4'd1;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      decided[k] = history[sequence_back + 4'(k)];
    end
  end

  assign chips   = sample.locked ? replica : decided;
  assign chips1  = sample.boundary0 ? chips[3:1] : chips[2:0];
  assign prompt0 = chips[1];
  assign early0  = sample.half0 ? chips[2] : chips[1];
  assign late0   = sample.half0 ? chips[1] : chips[0];
  assign prompt1 = chips1[1];
  assign early1  = sample.half1 ? chips1[2] : chips1[1];
  assign late1   = sample.half1 ? chips1[1] : chips1[0];

  // Accumulate both samples into the dump
  // A negated sample is its complement plus one, so both carries join the pair sum and each correlator
  // takes one narrow addition before its wide one. A dump of 512 samples stays within 2^20, so 22 bits
  // hold every sum.
  function automatic logic signed [13:0] pair_sum(input logic signed [11:0] value0, input logic negate0,
                                                  input logic signed [11:0] value1, input logic negate1);
    return 14'($signed(value0 ^ {12{negate0}})) + 14'($signed(value1 ^ {12{negate1}})) + 14'(negate0) + 14'(negate1);
  endfunction

  assign early_sum    = sample.dump_first ? 22'sd0 : early_dump;
  assign prompt_i_sum = sample.dump_first ? 22'sd0 : prompt_i_dump;
  assign prompt_q_sum = sample.dump_first ? 22'sd0 : prompt_q_dump;
  assign late_sum     = sample.dump_first ? 22'sd0 : late_dump;

  assign early_total    = early_sum + 22'(pair_sum(sample.y_i0, early0, sample.y_i1, early1));
  assign prompt_i_total = prompt_i_sum + 22'(pair_sum(sample.y_i0, prompt0, sample.y_i1, prompt1));
  assign prompt_q_total = prompt_q_sum + 22'(pair_sum(sample.y_q0, prompt0, sample.y_q1, prompt1));
  assign late_total     = late_sum + 22'(pair_sum(sample.y_i0, late0, sample.y_i1, late1));

  // Close the dump with its last cycle
  // The running sums and the closed dump share registers: the sums restart from zero with the first cycle
  // of the next dump, and the loop filter takes the closed values in the cycle of dump_valid.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dump_valid <= 1'b0;
    end else begin
      dump_valid <= sample_active && sample.dump_last;
    end
  end

  always_ff @(posedge clk) begin
    if (sample_active) begin
      early_dump    <= early_total;
      prompt_i_dump <= prompt_i_total;
      prompt_q_dump <= prompt_q_total;
      late_dump     <= late_total;
    end
  end

  assign early    = 24'(early_dump);
  assign prompt_i = 24'(prompt_i_dump);
  assign prompt_q = 24'(prompt_q_dump);
  assign late     = 24'(late_dump);

endmodule
