// Status stream monitor

module erg_sts_monitor
  import erg_tb_pkg::*;
(
  input  logic        host_clk,
  input  logic        host_rst_n,
  input  logic        core_rst_n,
  input  longint      core_cycle,
  input  logic        sts_tvalid,
  output logic        sts_tready,
  input  logic [31:0] sts_tdata,
  input  logic        sts_tlast
);

  packet_t responses [$];
  packet_t lock_events [$];
  int ready_mode = READY_ALWAYS;
  logic [31:0] ready_state = 32'h2468_ACE1;
  int stall_left = 0;
  longint aborts = 0;
  longint valid_stalled_cycles = 0;

  logic open = 1'b0;
  logic [31:0] open_header = 32'd0;
  logic [63:0] open_cycle = 64'd0;
  logic reset_while_open = 1'b0;
  logic held = 1'b0;
  logic [32:0] held_word = 33'd0;
  logic reset_since_held = 1'b0;
  int edges_since_core_reset = CORE_RESET_SETTLE + 2;
  int edges_since_host_release = 0;
  logic host_reset_acted = 1'b0;
  logic valid_seen;

  always @(negedge core_rst_n) edges_since_core_reset = 0;

  // Judge the pins in reset only after a host reset that fell once its synchronizer had released
  always @(posedge host_clk) begin
    if (host_rst_n && edges_since_host_release < 2) edges_since_host_release++;
  end

  always @(negedge host_rst_n) begin
    if (edges_since_host_release >= 2) host_reset_acted = 1'b1;
    edges_since_host_release = 0;
  end

  initial sts_tready = 1'b1;

  function automatic void fail(string message);
    stop_with_failure($sformatf("status stream: %s at %0t (core cycle %0d)", message, $time, core_cycle));
  endfunction

  function automatic void set_ready_mode(int mode);
    ready_mode = mode;
  endfunction

  function automatic void clear();
    responses.delete();
    lock_events.delete();
  endfunction

  // Wait for the next read response or error packet
  task automatic next_response(output packet_t packet, input longint timeout_cycles);
    longint waited = 0;
    while (responses.size() == 0) begin
      @(posedge host_clk);
      waited++;
      if (waited > timeout_cycles) fail($sformatf("no response within %0d host cycles", timeout_cycles));
    end
    packet = responses.pop_front();
  endtask

  // Drive sts_tready on the falling edge
  always @(negedge host_clk) begin
    ready_state = lfsr_next(ready_state);
    case (ready_mode)
      READY_ALWAYS: sts_tready <= 1'b1;
      READY_HOLD: sts_tready <= 1'b0;
      READY_AFTER_ONE: sts_tready <= !open;
      default: begin
        // Hold ready low for stretches of up to 255 cycles, and toggle it often in between
        if (stall_left > 0) begin
          stall_left--;
          sts_tready <= 1'b0;
        end else if (ready_state[7:0] == 8'd0) begin
          stall_left = 64 + int'(ready_state[15:8]);
          sts_tready <= 1'b0;
        end else begin
          sts_tready <= ready_state[9] | ready_state[10];
        end
      end
    endcase
  end

  // Take words and check the handshake on the rising edge, once a host reset has acted
  assign valid_seen = sts_tvalid && host_reset_acted;

  always @(posedge host_clk) begin
    logic [31:0] word;
    if (edges_since_core_reset <= CORE_RESET_SETTLE + 1) edges_since_core_reset++;

    // A packet still open once the host side has taken the core reset is closed by the abort word
    if (open && edges_since_core_reset == CORE_RESET_SETTLE + 1) reset_while_open = 1'b1;
    if (!host_rst_n || !core_rst_n) begin
      if (valid_seen && (!host_rst_n || edges_since_core_reset > CORE_RESET_SETTLE))
        fail($sformatf("sts_tvalid high in reset (host_rst_n %b, core_rst_n %b)", host_rst_n, core_rst_n));
      reset_since_held = 1'b1;
      // A host reset ends the host's own packet, so no abort follows it
      if (!host_rst_n) begin
        open = 1'b0;
        reset_while_open = 1'b0;
      end
    end

    if (held && !reset_since_held) begin
      if (!valid_seen) fail("sts_tvalid fell before the word was taken");
      if ({sts_tlast, sts_tdata} != held_word)
        fail($sformatf("word changed while stalled, %h then %h", held_word, {sts_tlast, sts_tdata}));
    end
    held = valid_seen && !sts_tready;
    held_word = {sts_tlast, sts_tdata};
    reset_since_held = 1'b0;
    if (held) valid_stalled_cycles++;

    if (valid_seen && sts_tready) begin
      word = sts_tdata;
      if (!open) begin
        case (word[31:24])
          STS_READ, STS_ERROR, STS_LOCK: begin
            if (sts_tlast) fail($sformatf("header %h carries sts_tlast", word));
            if (word[31:24] == STS_READ && word[23:16] != 8'h00) fail($sformatf("read response header %h", word));
            if (word[31:24] == STS_LOCK && word[23:8] != 16'h0000) fail($sformatf("lock event header %h", word));
            open = 1'b1;
            open_header = word;
            open_cycle = 64'(core_cycle);
          end
          default: fail($sformatf("unexpected word %h outside a packet", word));
        endcase
      end else if (reset_while_open) begin
        if (word != ABORT_WORD || !sts_tlast) fail($sformatf("packet cut by a core reset closed by %h, not the abort word", word));
        aborts++;
        open = 1'b0;
        reset_while_open = 1'b0;
        $display("[%0t] status: abort word closed packet %h", $time, open_header);
      end else begin
        if (!sts_tlast) fail($sformatf("word 1 %h of packet %h lacks sts_tlast", word, open_header));
        open = 1'b0;
        if (open_header[31:24] == STS_LOCK) begin
          lock_events.push_back('{open_header, word, open_cycle});
          $display("[%0t] status: lock event state %0d, PERIODS %0d, core cycle %0d", $time, open_header[2:0], word, open_cycle);
        end else begin
          responses.push_back('{open_header, word, open_cycle});
        end
      end
    end
  end

endmodule
