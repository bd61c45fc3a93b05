// Memory BIST sequence of one level

module mbist_control #(
  parameter int ENGINES = 2
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               request,      // a rising edge starts a run, low stops it
  output logic               hold,         // to every wrapper and arbiter of the level, and high in reset
  output logic               bist_en,      // to every wrapper
  output logic               run,          // to every engine
  input  logic [ENGINES-1:0] engine_done,
  output logic               done          // the last run ended unstopped, held until the next
);

  typedef enum logic [2:0] {
    IDLE,
    HOLD,
    ENTER,
    TEST,
    DRAIN,
    QUIET,
    EXIT
  } state_t;

  state_t state;
  state_t state_next;
  logic   request_last;
  logic   released;
  logic   settled;
  logic   completed;

  // Sequence the hold around both edges of A_BIST_EN
  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (request && !request_last) begin
          state_next = HOLD;
        end
      end
      HOLD: state_next = ENTER;
      ENTER: state_next = TEST;
      TEST: begin
        if (!request || (&engine_done)) begin
          state_next = DRAIN;
        end
      end
      DRAIN: state_next = QUIET;
      QUIET: state_next = EXIT;
      default: state_next = IDLE;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      request_last <= 1'b0;
      run <= 1'b0;
    end else begin
      state <= state_next;
      request_last <= request;
      run <= (state_next == ENTER) || (state_next == TEST);
    end
  end

  // Hold the memories from reset until the second edge after it, one edge past the fall of bist_en
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settled <= 1'b0;
      released <= 1'b0;
    end else begin
      settled <= 1'b1;
      released <= settled && (state_next == IDLE);
    end
  end

  assign hold = !released;

  // A_BIST_EN keeps its level through a reset, because the macro must see an edge with both enables low first
  always_ff @(posedge clk) begin
    bist_en <= (state_next == ENTER) || (state_next == TEST) || (state_next == DRAIN) || (state_next == QUIET);
  end

  // Report a run that ended without being stopped
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      completed <= 1'b0;
      done <= 1'b0;
    end else begin
      if (state == HOLD) begin
        completed <= 1'b0;
        done <= 1'b0;
      end
      if ((state == TEST) && request && (&engine_done)) begin
        completed <= 1'b1;
      end
      if (state == EXIT) begin
        done <= completed;
      end
    end
  end

endmodule
