// Status packet generator

module status_generator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        response,
  input  logic [31:0] response_header,
  input  logic [31:0] response_data,
  output logic        response_taken,
  input  logic [2:0]  state,
  input  logic [31:0] periods,
  output logic        fifo_write,
  output logic [32:0] fifo_data,
  input  logic [2:0]  fifo_used
);

  localparam logic [2:0] LOCKED = 3'd6;

  logic        locked;
  logic        locked_last;
  logic        event_pending;
  logic [2:0]  event_state;
  logic [31:0] event_periods;
  logic        room;
  logic        sending;
  logic [31:0] second_word;
  logic        start;
  logic        start_event;

  assign locked = state == LOCKED;
  assign room = fifo_used != 3'd4;
  assign start = !sending && room && (response || event_pending);
  assign start_event = start && !response;

  // Keep the latest change of lock that has not been sent
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      locked_last <= 1'b0;
      event_pending <= 1'b0;
    end else begin
      locked_last <= locked;
      if (locked != locked_last) begin
        event_pending <= 1'b1;
      end else if (start_event) begin
        event_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (locked != locked_last) begin
      event_state <= state;
      event_periods <= periods;
    end
  end

  // Send the read response or error first, then the lock event, one word a cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sending <= 1'b0;
    end else if (clear) begin
      sending <= 1'b0;
    end else if (start) begin
      sending <= 1'b1;
    end else if (room) begin
      sending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      second_word <= response ? response_data : event_periods;
    end
  end

  assign response_taken = start && response;
  assign fifo_write = start || (sending && room);

  always_comb begin
    if (sending) begin
      fifo_data = {1'b1, second_word};
    end else if (response) begin
      fifo_data = {1'b0, response_header};
    end else begin
      fifo_data = {1'b0, 8'h90, 16'd0, 5'd0, event_state};
    end
  end

endmodule
