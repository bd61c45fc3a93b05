// Clock gate and latch cells for gate-level shift simulation

// Clock gate with test enable, latching its enables while the clock is low
module sg13g2_slgcp_1 (
  output GCLK,
  input  GATE,
  input  SCE,
  input  CLK
);

  reg enable;

  always_latch
    if (!CLK)
      enable <= GATE | SCE;

  assign GCLK = CLK & enable;

endmodule

// Clock gate without test enable
module sg13g2_lgcp_1 (
  output GCLK,
  input  GATE,
  input  CLK
);

  reg enable;

  always_latch
    if (!CLK)
      enable <= GATE;

  assign GCLK = CLK & enable;

endmodule

// Latch open while GATE_N is low, with reset (the lockup latch of the chains)
module sg13g2_dllrq_1 (
  output reg Q,
  input      D,
  input      GATE_N,
  input      RESET_B
);

  always_latch
    if (!RESET_B)
      Q <= 1'b0;
    else if (!GATE_N)
      Q <= D;

endmodule

module sg13g2_dllr_1 (
  output reg Q,
  output     Q_N,
  input      D,
  input      GATE_N,
  input      RESET_B
);

  always_latch
    if (!RESET_B)
      Q <= 1'b0;
    else if (!GATE_N)
      Q <= D;

  assign Q_N = ~Q;

endmodule

// Latches open while GATE is high
module sg13g2_dlhq_1 (
  output reg Q,
  input      D,
  input      GATE
);

  always_latch
    if (GATE)
      Q <= D;

endmodule

module sg13g2_dlhrq_1 (
  output reg Q,
  input      D,
  input      GATE,
  input      RESET_B
);

  always_latch
    if (!RESET_B)
      Q <= 1'b0;
    else if (GATE)
      Q <= D;

endmodule

module sg13g2_dlhr_1 (
  output reg Q,
  output     Q_N,
  input      D,
  input      GATE,
  input      RESET_B
);

  always_latch
    if (!RESET_B)
      Q <= 1'b0;
    else if (GATE)
      Q <= D;

  assign Q_N = ~Q;

endmodule
