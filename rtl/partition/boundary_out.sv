// Output wrapper cell

module boundary_out #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [1:0]       wrp_mode,
  input  logic             enable,
  input  logic [WIDTH-1:0] core,
  output logic [WIDTH-1:0] pin
);

  logic capture;

  // Hold outward-facing, pass the core every cycle inward-facing
  assign capture = (wrp_mode == 2'd1) || ((wrp_mode != 2'd2) && enable);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin <= '0;
    end else if (capture) begin
      pin <= core;
    end
  end

endmodule
