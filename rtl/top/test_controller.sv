// Test access port

module test_controller (
  input  logic        tck,
  input  logic        rst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic        bist_toggle,
  input  logic        bist_done,
  input  logic [10:0] bist_fail,
  output logic [7:0]  wrp_mode
);

  localparam logic [31:0] IDCODE_VALUE = 32'h05EF_7001;
  localparam logic [3:0]  IDCODE = 4'h1;
  localparam logic [3:0]  MBIST_RUN = 4'h8;
  localparam logic [3:0]  MBIST_STATUS = 4'h9;
  localparam logic [3:0]  WRAPPER = 4'hA;

  logic        test_logic_reset;
  logic        capture_dr;
  logic        shift_dr;
  logic        update_dr;
  logic        capture_ir;
  logic        shift_ir;
  logic        update_ir;
  logic [3:0]  ir_shift;
  logic [3:0]  instruction;
  logic [31:0] dr_shift;
  logic [31:0] dr_capture;
  logic [31:0] dr_shifted;
  logic        done_synced;
  logic [2:0]  done_history;
  logic [10:0] fail_held;
  logic        result_shown;

  tap_fsm u_fsm (
    .tck(tck),
    .rst_n(rst_n),
    .tms(tms),
    .test_logic_reset(test_logic_reset),
    .capture_dr(capture_dr),
    .shift_dr(shift_dr),
    .update_dr(update_dr),
    .capture_ir(capture_ir),
    .shift_ir(shift_ir),
    .update_ir(update_ir)
  );

  // Shift and update the instruction
  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      ir_shift <= 4'b0001;
    end else if (capture_ir) begin
      ir_shift <= 4'b0001;
    end else if (shift_ir) begin
      ir_shift <= {tdi, ir_shift[3:1]};
    end
  end

  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      instruction <= IDCODE;
    end else if (test_logic_reset) begin
      instruction <= IDCODE;
    end else if (update_ir) begin
      instruction <= ir_shift;
    end
  end

  // Bring the BIST done flag into tck
  sync_2ff u_done_sync (
    .clk(tck),
    .rst_n(rst_n),
    .d(bist_done),
    .q(done_synced)
  );

  // Hold the BIST fail bits in tck
  // Take the copy as the synchronized done rises, and show it from the third edge after that, when done has been
  // sampled high again after the copy. A core reset clears the fail bits at once but reaches tck two edges late,
  // so a reset early enough to spoil the copy also keeps it hidden.
  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      done_history <= 3'd0;
      fail_held <= 11'd0;
    end else begin
      done_history <= {done_history[1:0], done_synced};
      if (done_synced && !done_history[0]) begin
        fail_held <= bist_fail;
      end
    end
  end

  assign result_shown = done_synced && done_history[2];

  // Select the data register; unlisted codes select BYPASS
  always_comb begin
    dr_capture = 32'd0;
    dr_shifted = {1'b0, dr_shift[31:1]};
    case (instruction)
      IDCODE: begin
        dr_capture = IDCODE_VALUE;
        dr_shifted[31] = tdi;
      end
      MBIST_RUN: begin
        dr_shifted[0] = tdi;
      end
      MBIST_STATUS: begin
        dr_capture[11:0] = {result_shown, fail_held & {11{result_shown}}};
        dr_shifted[11] = tdi;
      end
      WRAPPER: begin
        dr_capture[7:0] = wrp_mode;
        dr_shifted[7] = tdi;
      end
      default: begin
        dr_shifted[0] = tdi;
      end
    endcase
  end

  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      dr_shift <= 32'd0;
    end else if (capture_dr) begin
      dr_shift <= dr_capture;
    end else if (shift_dr) begin
      dr_shift <= dr_shifted;
    end
  end

  // Update the wrapper modes and the BIST start on the rising edge that leaves Update-DR
  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      wrp_mode <= 8'd0;
      bist_toggle <= 1'b0;
    end else if (test_logic_reset) begin
      wrp_mode <= 8'd0;
    end else if (update_dr) begin
      if (instruction == WRAPPER) begin
        wrp_mode <= dr_shift[7:0];
      end
      if ((instruction == MBIST_RUN) && dr_shift[0]) begin
        bist_toggle <= ~bist_toggle;
      end
    end
  end

  // Change tdo on the falling edge of tck, as IEEE 1149.1 requires, with a negative-edge flop
  always_ff @(negedge tck or negedge rst_n) begin
    if (!rst_n) begin
      tdo <= 1'b0;
    end else if (shift_ir) begin
      tdo <= ir_shift[0];
    end else if (shift_dr) begin
      tdo <= dr_shift[0];
    end
  end

endmodule
