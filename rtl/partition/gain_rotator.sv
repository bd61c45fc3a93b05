// Gain and Doppler rotation

module gain_rotator (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               apply,
  input  logic [9:0]         shadow_gain,
  input  logic signed [10:0] value0,
  input  logic signed [10:0] value1,
  input  logic signed [11:0] cosine0,
  input  logic signed [11:0] sine0,
  input  logic signed [11:0] cosine1,
  input  logic signed [11:0] sine1,
  output logic signed [15:0] echo_i0,
  output logic signed [15:0] echo_q0,
  output logic signed [15:0] echo_i1,
  output logic signed [15:0] echo_q1
);


  logic [9:0]         gain;
  logic signed [21:0] scaled0;
  logic signed [21:0] scaled1;
  logic signed [14:0] amplitude0;
  logic signed [14:0] amplitude1;
  logic signed [26:0] product_i0;
  logic signed [26:0] product_q0;
  logic signed [26:0] product_i1;
  logic signed [26:0] product_q1;

  // Take the new gain where the apply cycle reaches the multiplier
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gain <= '0;
    end else if (apply) begin
      gain <= shadow_gain;
    end
  end

  // Scale by the gain
  assign scaled0 = value0 * $signed({1'b0, gain});
  assign scaled1 = value1 * $signed({1'b0, gain});

  // Keep 15 bits, because the amplitude stays within 512 x 1023 / 32
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      amplitude0 <= '0;
      amplitude1 <= '0;
    end else begin
      amplitude0 <= scaled0[19:5];
      amplitude1 <= scaled1[19:5];
    end
  end

  // Rotate by the Doppler phase
  assign product_i0 = amplitude0 * cosine0;
  assign product_q0 = amplitude0 * sine0;
  assign product_i1 = amplitude1 * cosine1;
  assign product_q1 = amplitude1 * sine1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      echo_i0 <= '0;
      echo_q0 <= '0;
      echo_i1 <= '0;
      echo_q1 <= '0;
    end else begin
      echo_i0 <= {product_i0[26], product_i0[26:12]};
      echo_q0 <= {product_q0[26], product_q0[26:12]};
      echo_i1 <= {product_i1[26], product_i1[26:12]};
      echo_q1 <= {product_q1[26], product_q1[26:12]};
    end
  end

endmodule
