// Carrier phase for the partitions' echoes

module carrier_phase (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        nco_run,
  input  logic [23:0] kappa,
  input  logic [23:0] adj,
  input  logic        adj_strobe,
  output logic [9:0]  phase0,
  output logic [9:0]  phase1
);

  localparam int DELAY = 7;

  logic [DELAY-1:0] run_line;
  logic [DELAY-1:0] strobe_line;
  logic             run_delayed;
  logic             strobe_delayed;
  logic [23:0]      kappa_strobed;
  logic [23:0]      kappa_now;
  logic             run;
  logic [23:0]      nco_phase0;
  logic [23:0]      nco_phase1;
  logic [23:0]      step;
  logic [23:0]      phase0_next;
  logic [23:0]      phase1_next;
  logic [23:0]      step48;
  logic [23:0]      rho0;
  logic [23:0]      rho1;

  // Delay the run and strobe controls
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_line <= '0;
    end else if (nco_run || (|run_line)) begin
      run_line <= {run_line[DELAY-2:0], nco_run};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strobe_line <= '0;
    end else if (adj_strobe || (|strobe_line)) begin
      strobe_line <= {strobe_line[DELAY-2:0], adj_strobe};
    end
  end

  assign run_delayed    = run_line[DELAY-1];
  assign strobe_delayed = strobe_line[DELAY-1];

  // Keep the kappa of each carrier update until its delayed strobe
  // The live kappa can reload CAR_STEP before then, when the run stops within 7 cycles of an update.
  always_ff @(posedge clk) begin
    if (adj_strobe) begin
      kappa_strobed <= kappa;
    end
  end

  // Step a copy of the derotator's NCO, pin cycle j in cycle j + 7
  // While running, kappa changes only with adj_strobe, and adj holds for a whole dump, so the copy needs no
  // delayed kappa or adj. Outside a run the echoes are muted and the live kappa serves.
  assign kappa_now = strobe_delayed           ? kappa_strobed
                   : (run_delayed && run)     ? step
                   : kappa;

  assign phase0_next = !run_delayed ? 24'd0
                     : !run         ? 24'd0
                     : nco_phase0 + {step[22:0], 1'b0} + (strobe_delayed ? adj : 24'd0);
  assign phase1_next = phase0_next + kappa_now;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run        <= 1'b0;
      nco_phase0 <= 24'd0;
      nco_phase1 <= 24'd0;
      step       <= 24'd0;
    end else if (run_delayed || run) begin
      run        <= run_delayed;
      nco_phase0 <= phase0_next;
      nco_phase1 <= phase1_next;
      step       <= kappa_now;
    end
  end

  // Advance by the pipeline latency of 48 samples and keep the table address, pin cycle j in cycle j + 9
  assign step48 = {step[18:0], 5'd0} + {step[19:0], 4'd0};
  assign rho0   = nco_phase0 + step48;
  assign rho1   = nco_phase1 + step48;

  always_ff @(posedge clk) begin
    phase0 <= rho0[23:14];
    phase1 <= rho1[23:14];
  end

endmodule
