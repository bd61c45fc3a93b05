// Memory BIST of the top and start of the partitions

module mbist (
  input  logic            clk,
  input  logic            bist_clk,
  input  logic            rst_n,
  input  logic            trst_n,
  input  logic            start_toggle,
  output logic            bist_running,
  output logic            bist_clock_enable,
  output logic            sram_hold,
  output logic            sram_bist_en,
  output logic            capture_a_bist_read,
  output logic            capture_a_bist_write,
  output logic [8:0]      capture_a_bist_addr,
  output logic [31:0]     capture_a_bist_wdata,
  input  logic [31:0]     capture_a_bist_rdata,
  output logic            capture_b_bist_read,
  output logic            capture_b_bist_write,
  output logic [8:0]      capture_b_bist_addr,
  output logic [31:0]     capture_b_bist_wdata,
  input  logic [31:0]     capture_b_bist_rdata,
  output logic            master_bist_read,
  output logic            master_bist_write,
  output logic [8:0]      master_bist_addr,
  output logic [63:0]     master_bist_wdata,
  input  logic [63:0]     master_bist_rdata,
  output logic            part_bist_start,
  input  logic [3:0]      part_bist_done,
  input  logic [3:0][1:0] part_bist_fail,
  output logic            status_done,
  output logic [10:0]     status_fail
);

  typedef enum logic [1:0] {
    IDLE,
    PREPARE,
    TEST,
    FINISH
  } state_t;

  state_t     state;
  logic       tap_reset_stretched_n;
  logic       tap_reset_held_n;
  logic       tap_reset_n;
  logic       toggle_crossed;
  logic       toggle_synced;
  logic       toggle_last;
  logic       start;
  logic [4:0] count;
  logic       request;
  logic       run;
  logic       control_done;
  logic [2:0] engine_done;
  logic [2:0] engine_fail;
  logic       all_done;

  // Bring the TAP reset and the start toggle into the core clock
  // The TAP reset is seen as data, two edges after a stretch of four, so that it acts only at clock edges. A TAP
  // reset also clears the toggle, and that change takes three stages, so it arrives inside the stretch and never
  // starts a run.
  reset_sync u_tap_reset (
    .clk(clk),
    .rst_in_n(trst_n),
    .rst_n(tap_reset_stretched_n)
  );

  reset_sync u_tap_reset_stretch (
    .clk(clk),
    .rst_in_n(tap_reset_stretched_n),
    .rst_n(tap_reset_held_n)
  );

  sync_2ff u_tap_reset_sync (
    .clk(clk),
    .rst_n(1'b1),
    .d(tap_reset_held_n),
    .q(tap_reset_n)
  );

  sync_2ff u_start_sync (
    .clk(clk),
    .rst_n(1'b1),
    .d(start_toggle),
    .q(toggle_crossed)
  );

  always_ff @(posedge clk) begin
    toggle_synced <= toggle_crossed;
    toggle_last <= toggle_synced;
  end

  assign start = toggle_synced != toggle_last;
  assign all_done = control_done && (&part_bist_done);

  // Force idle and start the clocks, then test every SRAM; a TAP reset stops the test
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      count <= 5'd0;
      request <= 1'b0;
      bist_running <= 1'b0;
      status_done <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start && tap_reset_n) begin
            state <= PREPARE;
            count <= 5'd0;
            bist_running <= 1'b1;
            status_done <= 1'b0;
          end
        end
        PREPARE: begin
          count <= count + 5'd1;
          if (!tap_reset_n) begin
            state <= FINISH;
            count <= 5'd0;
          end else if (count == 5'd31) begin
            state <= TEST;
            request <= 1'b1;
          end
        end
        TEST: begin
          if (count != 5'd15) begin
            count <= count + 5'd1;
          end
          if (!tap_reset_n || ((count == 5'd15) && all_done)) begin
            state <= FINISH;
            count <= 5'd0;
            request <= 1'b0;
            status_done <= tap_reset_n;
          end
        end
        default: begin
          count <= count + 5'd1;
          if (count == 5'd15) begin
            state <= IDLE;
            bist_running <= 1'b0;
          end
        end
      endcase
    end
  end

  // Keep the BIST clock on while the hold is up, which after a core reset lasts two edges past the release
  assign bist_clock_enable = bist_running || sram_hold;
  assign part_bist_start = request;

  // Report the fail bits in the order of the MBIST_STATUS register
  assign status_fail = {part_bist_fail[3][1], part_bist_fail[3][0], part_bist_fail[2][1], part_bist_fail[2][0],
                        part_bist_fail[1][1], part_bist_fail[1][0], part_bist_fail[0][1], part_bist_fail[0][0],
                        engine_fail[2], engine_fail[1], engine_fail[0]};

  // Test the three top SRAMs in parallel on the gated BIST clock
  mbist_control #(.ENGINES(3)) u_control (
    .clk(bist_clk),
    .rst_n(rst_n),
    .request(request),
    .hold(sram_hold),
    .bist_en(sram_bist_en),
    .run(run),
    .engine_done(engine_done),
    .done(control_done)
  );

  mbist_engine #(.ADDR_W(9), .DATA_W(32)) u_capture_a_engine (
    .clk(bist_clk),
    .rst_n(rst_n),
    .run(run),
    .bist_read(capture_a_bist_read),
    .bist_write(capture_a_bist_write),
    .bist_addr(capture_a_bist_addr),
    .bist_wdata(capture_a_bist_wdata),
    .bist_rdata(capture_a_bist_rdata),
    .done(engine_done[0]),
    .fail(engine_fail[0])
  );

  mbist_engine #(.ADDR_W(9), .DATA_W(32)) u_capture_b_engine (
    .clk(bist_clk),
    .rst_n(rst_n),
    .run(run),
    .bist_read(capture_b_bist_read),
    .bist_write(capture_b_bist_write),
    .bist_addr(capture_b_bist_addr),
    .bist_wdata(capture_b_bist_wdata),
    .bist_rdata(capture_b_bist_rdata),
    .done(engine_done[1]),
    .fail(engine_fail[1])
  );

  mbist_engine #(.ADDR_W(9), .DATA_W(64)) u_master_engine (
    .clk(bist_clk),
    .rst_n(rst_n),
    .run(run),
    .bist_read(master_bist_read),
    .bist_write(master_bist_write),
    .bist_addr(master_bist_addr),
    .bist_wdata(master_bist_wdata),
    .bist_rdata(master_bist_rdata),
    .done(engine_done[2]),
    .fail(engine_fail[2])
  );

endmodule
