// Sum of the target echoes

module target_sum #(
  parameter int TARGETS = 3
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     valid,
  input  logic [TARGETS-1:0]       active,
  input  logic [TARGETS-1:0][15:0] echo_i0,
  input  logic [TARGETS-1:0][15:0] echo_q0,
  input  logic [TARGETS-1:0][15:0] echo_i1,
  input  logic [TARGETS-1:0][15:0] echo_q1,
  output logic                     sum_valid,
  output logic [15:0]              sum_i0,
  output logic [15:0]              sum_q0,
  output logic [15:0]              sum_i1,
  output logic [15:0]              sum_q1
);

  logic [15:0] total_i0;
  logic [15:0] total_q0;
  logic [15:0] total_i1;
  logic [15:0] total_q1;

  // Add the active targets, whose sum fits in 16 bits
  always_comb begin
    total_i0 = '0;
    total_q0 = '0;
    total_i1 = '0;
    total_q1 = '0;
    for (int k = 0; k < TARGETS; k++) begin
      total_i0 = total_i0 + (active[k] ? echo_i0[k] : 16'd0);
      total_q0 = total_q0 + (active[k] ? echo_q0[k] : 16'd0);
      total_i1 = total_i1 + (active[k] ? echo_i1[k] : 16'd0);
      total_q1 = total_q1 + (active[k] ? echo_q1[k] : 16'd0);
    end
  end

  // Register the sum, zero after the last valid cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
      {sum_i0, sum_q0, sum_i1, sum_q1} <= '0;
    end else begin
      sum_valid <= valid;
      if (valid || sum_valid) begin
        {sum_i0, sum_q0, sum_i1, sum_q1} <= valid ? {total_i0, total_q0, total_i1, total_q1} : 64'd0;
      end
    end
  end

endmodule
