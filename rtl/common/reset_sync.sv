// Reset synchronizer
//
// Asserts at once and releases after two edges of the domain clock. Its two stages are left out of the scan
// chains, so that shifted data never reaches them; in test mode the port, held inactive during shift, resets the
// domain through them. A test-mode mux after the stages would be a second path from test_mode to every register
// of the domain beside the clock mux, and synthesis gates no register clock behind such a path.

module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_n
);

  logic [1:0] stage;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage <= 2'b00;
    end else begin
      stage <= {stage[0], 1'b1};
    end
  end

  assign rst_n = stage[1];

endmodule
