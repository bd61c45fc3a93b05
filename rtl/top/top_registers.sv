// Top registers

module top_registers (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        write,
  input  logic [4:0]  write_address,
  input  logic [31:0] write_data,
  input  logic [4:0]  read_address,
  output logic [31:0] read_data,
  output logic        control_run,
  output logic [15:0] code_len,
  output logic [23:0] chip_step,
  output logic [23:0] car_step,
  output logic [23:0] det_threshold,
  output logic [15:0] check_threshold,
  output logic [23:0] lock_threshold,
  output logic [15:0] loop_gains,
  output logic [7:0]  pullin_dumps,
  output logic [7:0]  loss_dumps,
  output logic [6:0]  frame_steps,
  output logic [7:0]  step_periods,
  input  logic [2:0]  state,
  input  logic        det_present,
  input  logic        bist_running,
  input  logic        check_failed,
  input  logic [31:0] periods,
  input  logic [23:0] det_level,
  input  logic [23:0] prompt,
  input  logic [15:0] mismatches
);

  localparam logic [31:0] DESIGN_ID = 32'h5EF7_E001;
  localparam logic [2:0]  LOCKED = 3'd6;

  // Gate the read-write registers on the write strobe
  // Synthesis infers no gate for fields narrower than its minimum, so one gate is placed here for them all, and
  // the registers below load only at an edge of a write.
  logic write_clk;

  clock_gate u_write_gate (
    .clk(clk),
    .enable(write),
    .test_enable(scan_en),
    .gated_clk(write_clk)
  );

  // Write the read-write registers
  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      control_run <= 1'b0;
      code_len <= 16'd1023;
      chip_step <= 24'h80_0000;
      car_step <= 24'd0;
      det_threshold <= 24'h04_0000;
      check_threshold <= 16'd16;
      lock_threshold <= 24'h02_0000;
      loop_gains <= 16'hC0A5;
      pullin_dumps <= 8'd8;
      loss_dumps <= 8'd4;
      frame_steps <= 7'd1;
      step_periods <= 8'd1;
    end else begin
      case (write_address)
        5'h01: control_run <= write_data[0];
        5'h02: code_len <= write_data[15:0];
        5'h03: chip_step <= write_data[23:0];
        5'h04: car_step <= write_data[23:0];
        5'h05: det_threshold <= write_data[23:0];
        5'h06: check_threshold <= write_data[15:0];
        5'h07: lock_threshold <= write_data[23:0];
        5'h08: loop_gains <= write_data[15:0];
        5'h09: pullin_dumps <= write_data[7:0];
        5'h0A: loss_dumps <= write_data[7:0];
        5'h0B: frame_steps <= write_data[6:0];
        5'h0C: step_periods <= write_data[7:0];
        default: ;
      endcase
    end
  end

  // Select the read value
  always_comb begin
    read_data = 32'd0;
    case (read_address)
      5'h00: read_data = DESIGN_ID;
      5'h01: read_data[0] = control_run;
      5'h02: read_data[15:0] = code_len;
      5'h03: read_data[23:0] = chip_step;
      5'h04: read_data[23:0] = car_step;
      5'h05: read_data[23:0] = det_threshold;
      5'h06: read_data[15:0] = check_threshold;
      5'h07: read_data[23:0] = lock_threshold;
      5'h08: read_data[15:0] = loop_gains;
      5'h09: read_data[7:0] = pullin_dumps;
      5'h0A: read_data[7:0] = loss_dumps;
      5'h0B: read_data[6:0] = frame_steps;
      5'h0C: read_data[7:0] = step_periods;
      5'h10: read_data[11:0] = {check_failed, bist_running, det_present, state == LOCKED, 5'd0, state};
      5'h11: read_data = periods;
      5'h12: read_data[23:0] = det_level;
      5'h13: read_data[23:0] = prompt;
      5'h14: read_data[15:0] = mismatches;
      default: ;
    endcase
  end

endmodule
