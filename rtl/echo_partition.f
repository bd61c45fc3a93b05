rtl/common/clock_gate.sv
rtl/common/clock_mux.sv
rtl/common/mbist_control.sv
rtl/common/mbist_engine.sv
rtl/common/reset_sync.sv
rtl/common/sincos_quarter.sv
rtl/common/sincos_rom.sv
rtl/common/sram_256x48.sv
rtl/common/sram_512x32.sv
rtl/common/sram_512x64.sv
rtl/common/sync_2ff.sv
rtl/partition/boundary_in.sv
rtl/partition/boundary_out.sv
rtl/partition/code_copy.sv
rtl/partition/code_prefetch.sv
rtl/partition/delay_interpolator.sv
rtl/partition/doppler_nco.sv
rtl/partition/echo_partition.sv
rtl/partition/echo_target.sv
rtl/partition/frame_sequencer.sv
rtl/partition/gain_rotator.sv
rtl/partition/partition_registers.sv
rtl/partition/period_monitor.sv
rtl/partition/target_sum.sv
