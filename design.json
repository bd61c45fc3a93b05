{
  "top": "sefton_erg",
  "files": [
    "rtl/common/clock_gate.sv",
    "rtl/common/clock_mux.sv",
    "rtl/common/mbist_control.sv",
    "rtl/common/mbist_engine.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/sincos_quarter.sv",
    "rtl/common/sincos_rom.sv",
    "rtl/common/sram_256x48.sv",
    "rtl/common/sram_512x32.sv",
    "rtl/common/sram_512x64.sv",
    "rtl/common/sync_2ff.sv",
    "rtl/partition/boundary_in.sv",
    "rtl/partition/boundary_out.sv",
    "rtl/partition/code_copy.sv",
    "rtl/partition/code_prefetch.sv",
    "rtl/partition/delay_interpolator.sv",
    "rtl/partition/doppler_nco.sv",
    "rtl/partition/echo_partition.sv",
    "rtl/partition/echo_target.sv",
    "rtl/partition/frame_sequencer.sv",
    "rtl/partition/gain_rotator.sv",
    "rtl/partition/partition_registers.sv",
    "rtl/partition/period_monitor.sv",
    "rtl/partition/target_sum.sv",
    "rtl/top/capture_check.sv",
    "rtl/top/carrier_phase.sv",
    "rtl/top/chip_decision.sv",
    "rtl/top/chip_nco.sv",
    "rtl/top/clock_control.sv",
    "rtl/top/code_writer.sv",
    "rtl/top/combiner.sv",
    "rtl/top/commit_broadcast.sv",
    "rtl/top/correlator.sv",
    "rtl/top/derotator.sv",
    "rtl/top/frame_stepper.sv",
    "rtl/top/front_end.sv",
    "rtl/top/host_interface.sv",
    "rtl/top/loop_filter.sv",
    "rtl/top/mbist.sv",
    "rtl/top/packet_decoder.sv",
    "rtl/top/packet_parser.sv",
    "rtl/top/partition_bus.sv",
    "rtl/top/position_advance.sv",
    "rtl/top/replica_reader.sv",
    "rtl/top/sefton_erg.sv",
    "rtl/top/status_generator.sv",
    "rtl/top/stream_fifo.sv",
    "rtl/top/tap_fsm.sv",
    "rtl/top/test_controller.sv",
    "rtl/top/top_registers.sv",
    "rtl/top/track_loop.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "host_clk",
      "period_ns": 16.0,
      "target_ns": 16.0
    },
    {
      "port": "tck",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "host_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sefton_erg_tb",
    "files": [
      "tb/erg_tb_pkg.sv",
      "tb/erg_cfg_driver.sv",
      "tb/erg_sts_monitor.sv",
      "tb/erg_jtag_driver.sv",
      "tb/sefton_erg_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=partial",
      "+test=acq32k",
      "+test=fast_chip",
      "+test=delay_steps",
      "+test=carrier",
      "+test=short_code",
      "+test=host_errors",
      "+test=reset_core",
      "+test=reset_host",
      "+test=bist +core_reset_at=1000"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/erg.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "echo_partition"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/sefton_erg/setup.tcl",
    "sdc": [
      "constraints/sefton_erg/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_dac_msps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
