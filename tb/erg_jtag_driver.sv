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

  // Enter Shift-DR and shift only some bits, leaving the TAP in Shift-DR
  task automatic start_dr(int bits, logic [63:0] data_in);
    logic bit_out;
    step(1'b1);
    step(1'b0);
    step(1'b0);
    for (int i = 0; i < bits; i++) clock(1'b0, data_in[i], bit_out);
  endtask

endmodule
