// JTAG driver

module erg_jtag_driver
  import erg_tb_pkg::*;
(
  input  logic tck,
  output logic tms,
  output logic tdi,
  input  logic tdo
);

  initial begin
    tms = 1'b1;
    tdi = 1'b0;
  end

  // Drive on the falling edge and sample tdo on the next rising edge
  task automatic clock(logic tms_value, logic tdi_value, output logic tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  task automatic step(logic tms_value);
    logic unused;
    clock(tms_value, 1'b0, unused);
  endtask

  // Reach Run-Test/Idle through Test-Logic-Reset
  task automatic reset_by_tms();
    repeat (5) step(1'b1);
    step(1'b0);
  endtask

  // Shift from Shift-xR, leaving through Exit1 and Update to Run-Test/Idle
  task automatic shift(int width, logic [63:0] data_in, output logic [63:0] data_out);
    logic bit_out;
    data_out = 64'd0;
    for (int i = 0; i < width; i++) begin
      clock(i == width - 1, data_in[i], bit_out);
      data_out[i] = bit_out;
    end
    step(1'b1);
    step(1'b0);
  endtask

  // Shift as above, but leave Shift-xR after bit split - 1 for two cycles of Pause-xR and come back
  // through Exit2-xR; with finish_in_pause the scan ends there, from Exit2-xR to Update-xR
  task automatic shift_paused(int width, int split, logic finish_in_pause, logic [63:0] data_in,
                              output logic [63:0] data_out);
    logic bit_out;
    data_out = 64'd0;
    for (int i = 0; i < width; i++) begin
      clock(i == split - 1 || i == width - 1, data_in[i], bit_out);
      data_out[i] = bit_out;
      if (i == split - 1 || (finish_in_pause && i == width - 1)) begin
        step(1'b0);
        step(1'b0);
        step(1'b1);
        if (i != width - 1) step(1'b0);
      end
    end
    step(1'b1);
    step(1'b0);
  endtask

  task automatic scan_ir(logic [3:0] instruction, output logic [3:0] captured);
    logic [63:0] data_out;
    step(1'b1);
    step(1'b1);
    step(1'b0);
    step(1'b0);
    shift(4, 64'(instruction), data_out);
    captured = data_out[3:0];
  endtask

  task automatic scan_dr(int width, logic [63:0] data_in, output logic [63:0] data_out);
    step(1'b1);
    step(1'b0);
    step(1'b0);
    shift(width, data_in, data_out);
  endtask

  task automatic scan_ir_paused(logic [3:0] instruction, int split, logic finish_in_pause,
                                output logic [3:0] captured);
    logic [63:0] data_out;
    step(1'b1);
    step(1'b1);
    step(1'b0);
    step(1'b0);
    shift_paused(4, split, finish_in_pause, 64'(instruction), data_out);
    captured = data_out[3:0];
  endtask

  task automatic scan_dr_paused(int width, int split, logic finish_in_pause, logic [63:0] data_in,
                                output logic [63:0] data_out);
    step(1'b1);
    step(1'b0);
    step(1'b0);
    shift_paused(width, split, finish_in_pause, data_in, data_out);
  endtask

  // Enter Shift-DR and shift only some bits, leaving the TAP in Shift-DR
  task automatic start_dr(int bits, logic [63:0] data_in);
    logic bit_out;
    step(1'b1);
    step(1'b0);
    step(1'b0);
    for (int i = 0; i < bits; i++) clock(1'b0, data_in[i], bit_out);
  endtask

endmodule
