// Input wrapper cell

module boundary_in #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [1:0]       wrp_mode,
  input  logic             enable,
  input  logic [WIDTH-1:0] pin,
  output logic [WIDTH-1:0] core
);

  logic capture;

  // Hold inward-facing, capture the pins every cycle outward-facing
  assign capture = (wrp_mode == 2'd2) || ((wrp_mode != 2'd1) && enable);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core <= '0;
    end else if (capture) begin
      core <= pin;
    end
  end

endmodule
