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
rtl/top/capture_check.sv
rtl/top/carrier_phase.sv
rtl/top/chip_decision.sv
rtl/top/chip_nco.sv
rtl/top/clock_control.sv
rtl/top/code_writer.sv
rtl/top/combiner.sv
rtl/top/commit_broadcast.sv
rtl/top/correlator.sv
rtl/top/derotator.sv
rtl/top/frame_stepper.sv
rtl/top/front_end.sv
rtl/top/host_interface.sv
rtl/top/loop_filter.sv
rtl/top/mbist.sv
rtl/top/packet_decoder.sv
rtl/top/packet_parser.sv
rtl/top/partition_bus.sv
rtl/top/position_advance.sv
rtl/top/replica_reader.sv
rtl/top/sefton_erg.sv
rtl/top/status_generator.sv
rtl/top/stream_fifo.sv
rtl/top/tap_fsm.sv
rtl/top/test_controller.sv
rtl/top/top_registers.sv
rtl/top/track_loop.sv
