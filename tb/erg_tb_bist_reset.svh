// MBIST_STATUS captures against a core reset

  localparam real TCK_PERIOD_NS = 40.0;
  localparam int STATUS_RESET_SRAM = 6;

  // Captures of each check, as the tck edge after the reset's fall and the reset's lead on the edge before it
  localparam int STATUS_RESET_EDGES [3] = '{1, 1, 2};
  localparam real STATUS_RESET_LEADS [3] = '{0.15, 0.7, 0.45};

  // Capture MBIST_STATUS with core_rst_n falling a fraction of a tck period before one of the next tck edges
  task automatic capture_status_in_core_reset(int edge_after, real lead, output logic [11:0] status);
    logic [63:0] seen;

    // Reach Select-DR, then Capture-DR at the next edge; the edge after that captures
    u_jtag.step(1'b1);
    if (edge_after == 1) u_jtag.step(1'b0);
    fork
      begin
        #(TCK_PERIOD_NS * (1.0 - lead));
        core_rst_n = 1'b0;
      end
    join_none
    if (edge_after == 2) u_jtag.step(1'b0);
    u_jtag.step(1'b0);
    u_jtag.shift(12, 64'h0, seen);
    status = seen[11:0];

    repeat (CORE_RESET_CYCLES) @(negedge core_clk);
    release_core();
  endtask

  // Finish a failing BIST run, then reset the core just before the edge that captures its result. Each capture
  // must read the whole failing result or 0.
  task automatic test_bist_status_reset();
    logic [3:0] captured;
    logic [63:0] seen;
    logic [11:0] status;
    logic [11:0] failed_result;

    if (!sram_checks) begin
      progress("MBIST_STATUS against a core reset not checked, the SRAM models hold no stuck bit");
      return;
    end
    fault_status_bit = STATUS_RESET_SRAM;
    fault_address = 29;
    fault_bit = 11;
    fault_value = 1'b1;
    failed_result = {1'b1, 11'(1) << STATUS_RESET_SRAM};

    for (int k = 0; k < $size(STATUS_RESET_EDGES); k++) begin
      start_bist();
      wait_bist_running($sformatf("before core reset %0d against MBIST_STATUS", k));
      wait_bist_result($sformatf("before core reset %0d against MBIST_STATUS", k), failed_result[10:0]);

      capture_status_in_core_reset(STATUS_RESET_EDGES[k], STATUS_RESET_LEADS[k], status);
      progress($sformatf("MBIST_STATUS %h captured at tck edge %0d after core_rst_n fell %0.2f of a period before an edge",
                         status, STATUS_RESET_EDGES[k], STATUS_RESET_LEADS[k]));
      if (status != failed_result && status != 12'h000)
        fail($sformatf("MBIST_STATUS %h captured at tck edge %0d after core_rst_n fell, expected %h or 000", status,
                       STATUS_RESET_EDGES[k], failed_result));

      wait_bist_stopped($sformatf("after core reset %0d against MBIST_STATUS", k));
      u_jtag.scan_dr(12, 64'h0, seen);
      if (seen[11:0] != 12'h000) fail($sformatf("MBIST_STATUS %h after a core reset, expected 000", seen[11:0]));
    end
    fault_status_bit = -1;
    progress($sformatf("MBIST_STATUS read the failing result or 0 at %0d core resets", $size(STATUS_RESET_EDGES)));
  endtask
