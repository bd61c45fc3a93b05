// Configuration stream driver

module erg_cfg_driver
  import erg_tb_pkg::*;
(
  input  logic        host_clk,
  input  logic        host_rst_n,
  input  logic        core_rst_n,
  output logic        cfg_tvalid,
  input  logic        cfg_tready,
  output logic [31:0] cfg_tdata,
  output logic        cfg_tlast
);

  logic [32:0] words [$];
  logic taken = 1'b0;
  logic gaps = 1'b0;
  logic [31:0] gap_state = 32'h1357_9BDF;
  longint accepted = 0;
  longint ready_low_cycles = 0;
  longint host_cycles = 0;
  int edges_since_core_reset = CORE_RESET_SETTLE + 2;

  always @(negedge core_rst_n) edges_since_core_reset = 0;

  initial begin
    cfg_tvalid = 1'b0;
    cfg_tdata = 32'd0;
    cfg_tlast = 1'b0;
  end

  task automatic push(logic [31:0] data, logic last);
    words.push_back({last, data});
  endtask

  task automatic push_packet(logic [31:0] packet [$]);
    foreach (packet[i]) words.push_back({i == packet.size() - 1, packet[i]});
  endtask

  // Drop every word not yet accepted, as a host does when its side is reset
  task automatic flush();
    words.delete();
  endtask

  function automatic int pending();
    return words.size();
  endfunction

  task automatic wait_sent(longint timeout_cycles);
    longint start = host_cycles;
    while (words.size() != 0) begin
      @(posedge host_clk);
      if (host_cycles - start > timeout_cycles) begin
        stop_with_failure($sformatf("configuration stream stalled, %0d words not accepted after %0d host cycles",
                                    words.size(), timeout_cycles));
      end
    end
  endtask

  // Accept and check on the rising edge
  always @(posedge host_clk) begin
    host_cycles <= host_cycles + 1;
    if (edges_since_core_reset <= CORE_RESET_SETTLE + 1) edges_since_core_reset++;
    if (cfg_tready && (!host_rst_n || (!core_rst_n && edges_since_core_reset > CORE_RESET_SETTLE))) begin
      stop_with_failure($sformatf("cfg_tready high while a reset is asserted (host_rst_n %b, core_rst_n %b) at %0t",
                                  host_rst_n, core_rst_n, $time));
    end
    if (!cfg_tready) ready_low_cycles <= ready_low_cycles + 1;
    if (cfg_tvalid && cfg_tready) begin
      void'(words.pop_front());
      accepted <= accepted + 1;
      taken = 1'b1;
    end
  end

  // Present the next word on the falling edge, holding a word until it is taken
  always @(negedge host_clk) begin
    if (!cfg_tvalid || taken) begin
      gap_state = lfsr_next(gap_state);
      if (words.size() != 0 && !(gaps && gap_state[2:0] == 3'd0)) begin
        cfg_tvalid <= 1'b1;
        cfg_tdata <= words[0][31:0];
        cfg_tlast <= words[0][32];
      end else begin
        cfg_tvalid <= 1'b0;
        cfg_tdata <= 32'd0;
        cfg_tlast <= 1'b0;
      end
    end else if (words.size() == 0) begin
      // A flush withdraws a word that was never taken
      cfg_tvalid <= 1'b0;
    end else if ({cfg_tlast, cfg_tdata} != words[0]) begin
      cfg_tdata <= words[0][31:0];
      cfg_tlast <= words[0][32];
    end
    taken = 1'b0;
  end

endmodule
