// Frame step generation

module frame_stepper (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       locked,
  input  logic       period_start,
  input  logic       fetch_reached,
  input  logic [6:0] frame_steps,
  input  logic [7:0] step_periods,
  output logic       seq_fetch,
  output logic       seq_apply,
  output logic [5:0] seq_step
);

  logic       locked_previous;
  logic [5:0] step;
  logic [7:0] count;
  logic       fetched;
  logic       fetched_period;
  logic [6:0] steps;
  logic [7:0] periods;
  logic [5:0] step_following;
  logic       due_start;
  logic       due_fetch;
  logic       apply_now;
  logic       fetch_now;
  logic [5:0] step_next;
  logic [7:0] count_next;
  logic       fetched_next;
  logic       fetched_period_next;
  logic       enable;

  // Read zero steps or periods as one
  assign steps   = frame_steps == 7'd0 ? 7'd1 : frame_steps;
  assign periods = step_periods == 8'd0 ? 8'd1 : step_periods;

  // Sequence the steps over periods of the advanced stream
  // A new lock starts one step and one period short of a wrap, so the first full period fetches step 0.
  // The apply takes the step that its fetch named and still holds on seq_step, because FRAME_STEPS can
  // change in between.
  always_comb begin
    step_next           = step;
    count_next          = count;
    fetched_next        = fetched;
    fetched_period_next = fetched_period;
    apply_now           = 1'b0;
    fetch_now           = 1'b0;

    if (!locked_previous) begin
      step_next           = 6'(steps - 7'd1);
      count_next          = periods - 8'd1;
      fetched_next        = 1'b0;
      fetched_period_next = 1'b0;
    end

    due_start = 9'(count_next) + 9'd1 >= 9'(periods);
    if (period_start) begin
      fetched_period_next = 1'b0;
      if (due_start && fetched_next) begin
        count_next   = 8'd0;
        step_next    = seq_step;
        fetched_next = 1'b0;
        apply_now    = 1'b1;
      end else if (!due_start) begin
        count_next = count_next + 8'd1;
      end
    end

    due_fetch      = 9'(count_next) + 9'd1 >= 9'(periods);
    step_following = 7'(step_next) + 7'd1 >= steps ? 6'd0 : step_next + 6'd1;
    // Only the first cycle of a period at its fetch point may fetch: a step that falls due later in the
    // period, because STEP_PERIODS was lowered, waits for the next period's fetch point.
    if (!fetched_period_next && fetch_reached) begin
      fetched_period_next = 1'b1;
      if (due_fetch) begin
        fetched_next = 1'b1;
        fetch_now    = 1'b1;
      end
    end
  end

  assign enable = locked || locked_previous;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      locked_previous <= 1'b0;
      step            <= 6'd0;
      count           <= 8'd0;
      fetched         <= 1'b0;
      fetched_period  <= 1'b0;
      seq_fetch       <= 1'b0;
      seq_apply       <= 1'b0;
    end else if (enable) begin
      locked_previous <= locked;
      step            <= step_next;
      count           <= count_next;
      fetched         <= fetched_next;
      fetched_period  <= fetched_period_next;
      seq_fetch       <= locked && fetch_now;
      seq_apply       <= locked && apply_now;
    end
  end

  // Hold the fetched step until the next fetch
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seq_step <= 6'd0;
    end else if (locked && fetch_now) begin
      seq_step <= step_following;
    end
  end

endmodule
