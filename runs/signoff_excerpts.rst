Sign-off report excerpts
========================

..
   Excerpts copied from the output of the sign-off runs on the layouts of the mended RTL; rerun those commands for
   the whole output.

Short excerpts of the sign-off of the layouts built by ``make signoff SIGNOFF_ARGS=--record`` at ``1187d5f`` from an
empty ``build/``, 4 threads and placement seed 1: the partition's ``signoff run --record`` at ``bd15b3d``, the top's
at ``0c59412`` after the antenna repair of its final stage, and ``make checks`` with the power runs at ``0c59412``
(``runs/port_defects.rst``). The lines are given as the sign-off command and the project's checks printed them, with
long lines wrapped and notes left out. Each run's notes and items are in its report, which ``signoff run`` writes
under ``build/signoff/``. ``--record`` wrote the figures to ``runs/signoff.csv``.

Partition
---------

::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  size         2 of 2 items passed, 4 s
    PASS  design       14 of 14 items passed, 7 s
    PASS  structure    6 of 6 items passed, 14 s
    PASS  antenna      1 of 1 items passed, 38 s
    PASS  crossings    6 of 6 items passed, 40 s
    PASS  grid         7 of 7 items passed, 586 s
    PASS  placement    3 of 3 items passed, 602 s
    PASS  parasitics   3 of 3 items passed, 706 s
    PASS  electrical   28 of 28 items passed, 706 s
    PASS  slack        63 of 63 items passed, 708 s
    PASS  corners      15 of 15 items passed, 708 s
    PASS  routing      6 of 6 items passed, 716 s
    PASS  macros       11 of 11 items passed, 724 s
    PASS  bench        15 of 15 items passed, 755 s
    PASS  lvs          11 of 11 items passed, 758 s
    PASS  equiv        6 of 6 items passed, 763 s
    PASS  coverage     3 of 3 items passed, 763 s
    PASS  clocks       15 of 15 items passed, 886 s
    PASS  constrained  26 of 26 items passed, 886 s
    PASS  exceptions   3 of 3 items passed, 886 s
    PASS  sdc          29 of 29 items passed, 887 s
    PASS  rtl          7 of 7 items passed, 913 s
    PASS  mutants      2 of 2 items passed, 1035 s
    PASS  gatesim      24 of 24 items passed, 1227 s
    PASS  power        3 of 3 items passed, 1341 s
    PASS  ir           2 of 2 items passed, 1387 s
    PASS  drc          3 of 3 items passed, 2168 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: bench_steady_start_ns=70592 bench_steady_end_ns=1.2539e+05 bench_dac_msps=230.02 bench_cycles=29909
        synth_cells=18746 die_area_um2=1.1616e+06 core_area_um2=1.1104e+06 cell_area_um2=3.6662e+05
        wire_length_um=1.4364e+06 power_mw=17.001 period_ns=8.695 setup_slack_ns=0.78975 hold_slack_ns=0.040662
        timed_endpoints=23868 exceptions=11 excepted_endpoints=0
    SIGNOFF PASS echo_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Top
---

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  size         2 of 2 items passed, 5 s
    PASS  design       14 of 14 items passed, 7 s
    PASS  structure    7 of 7 items passed, 31 s
    PASS  antenna      1 of 1 items passed, 822 s
    PASS  equiv        6 of 6 items passed, 890 s
    PASS  placement    3 of 3 items passed, 1082 s
    PASS  parasitics   3 of 3 items passed, 1087 s
    PASS  electrical   28 of 28 items passed, 1091 s
    PASS  slack        72 of 72 items passed, 1103 s
    PASS  corners      15 of 15 items passed, 1116 s
    PASS  grid         7 of 7 items passed, 1119 s
    PASS  crossings    16 of 16 items passed, 1200 s
    PASS  bench        17 of 17 items passed, 1226 s
    PASS  constrained  26 of 26 items passed, 1237 s
    PASS  clocks       27 of 27 items passed, 1238 s
    PASS  exceptions   3 of 3 items passed, 1238 s
    PASS  sdc          34 of 34 items passed, 1243 s
    PASS  coverage     3 of 3 items passed, 1366 s
    PASS  routing      6 of 6 items passed, 1382 s
    PASS  macros       15 of 15 items passed, 1383 s
    PASS  rtl          7 of 7 items passed, 1552 s
    PASS  gatesim      24 of 24 items passed, 1695 s
    PASS  lvs          12 of 12 items passed, 1717 s
    PASS  power        5 of 5 items passed, 1720 s
    PASS  ir           2 of 2 items passed, 1843 s
    PASS  mutants      2 of 2 items passed, 1859 s
    PASS  drc          3 of 3 items passed, 1972 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    figures: bench_steady_start_ns=70592 bench_steady_end_ns=1.2539e+05 bench_dac_msps=230.02 bench_cycles=29909
        synth_cells=21720 die_area_um2=7.406e+06 core_area_um2=7.2811e+06 cell_area_um2=5.4898e+05
        wire_length_um=4.8654e+06 power_mw=104.66 period_ns=8.695 setup_slack_ns=0.43884 hold_slack_ns=0.11009
        timed_endpoints=38445 exceptions=13 excepted_endpoints=468 max_delays_ns=8
    SIGNOFF PASS sefton_erg: 30 passed; not applicable: frozen, rebuilt, faults, record

Project checks
--------------

::

    scan_shift: PASS: echo_partition, 4 chains of 683/685/683/684 flops flushed
    scan_shift: PASS: sefton_erg, 20 chains of
        683/685/683/684/683/685/683/684/683/685/683/684/683/685/683/684/1015/1015/1016/1014 flops flushed
    xprop_sim: PASS: netlist: no control output unknown after reset
    xprop_sim: PASS: rtl, netlist: no control output unknown after reset
    flat_timing: mode   corner  setup_ns  hold_ns  worst setup endpoint / worst hold endpoint
    flat_timing: func   slow        0.14     0.18  u_track_loop.u_loop_filter.error[23]$_DFFE_PP_/D /
        u_part2/u_sequencer.u_frame_table.u_macro/A_DIN[5]
    flat_timing: func   fast        3.03     0.04  u_front_end.in_q0[5]$_DFFE_PP_/D /
        u_part2/u_code.u_code_copy.u_macro/A_DIN[54]
    flat_timing: shift  slow        6.95     0.25  u_clock_control.u_core_reset.stage[1]$_DFF_PN0_/RESET_B /
        u_part0/u_code.u_code_copy.u_macro/A_BIST_DIN[29]
    flat_timing: shift  fast        7.60     0.05  u_clock_control.u_core_reset.stage[1]$_DFF_PN0_/RESET_B /
        dac_valid
    flat_timing: bist   slow        0.14     0.18  u_track_loop.u_loop_filter.error[23]$_DFFE_PP_/D /
        u_part2/u_sequencer.u_frame_table.u_macro/A_DIN[5]
    flat_timing: bist   fast        3.03     0.04  u_front_end.in_q0[5]$_DFFE_PP_/D /
        u_part2/u_code.u_code_copy.u_macro/A_DIN[54]
    flat_timing: PASS: every mode and corner meets setup and hold
    clock_insertion: result slow sinks 14793 insertion 3.750 skew 0.523
    clock_insertion: leg slow u_part0 top 1.801 block 1.647
    clock_insertion: leg slow u_part1 top 1.881 block 1.647
    clock_insertion: leg slow u_part2 top 1.806 block 1.648
    clock_insertion: leg slow u_part3 top 1.898 block 1.647
    clock_insertion: result typ sinks 14793 insertion 2.359 skew 0.348
    clock_insertion: result fast sinks 14793 insertion 1.566 skew 0.267
    clock_insertion: PASS: insertion delay within 5.1 ns and skew within 0.7 ns at every corner
    gating_share: PASS: every level and the whole block at 90% or more
    cell_counts: PASS: 121915 cells in all, every planned size within 10%
    bist_sim: PASS: build/flow/sefton_erg/final.v and build/flow/echo_partition/route.v, 12 BIST runs: every
        SRAM passed and each stuck bit was found in its own SRAM
    power_ratio: full     echo_partition-workload                    17.001 mW total,   16.997 mW standard cells
        (dut.u_part0, 2 copies)
    power_ratio: full     echo_partition-workload-u_part1            17.196 mW total,   17.192 mW standard cells
        (dut.u_part1, 2 copies)
    power_ratio: full     sefton_erg-workload                        36.652 mW standard cells, 0.003 mW SRAMs
    power_ratio: full     whole block                               105.049 mW total,  105.032 mW standard cells
    power_ratio: partial  echo_partition-partial                     10.736 mW total,   10.734 mW standard cells
        (dut.u_part0, 2 copies)
    power_ratio: partial  echo_partition-partial-u_part1             10.597 mW total,   10.595 mW standard cells
        (dut.u_part1, 2 copies)
    power_ratio: partial  sefton_erg-partial                         36.550 mW standard cells, 0.003 mW SRAMs
    power_ratio: partial  whole block                                79.219 mW total,   79.210 mW standard cells
    power_ratio: idle     echo_partition-idle                         0.010 mW total,    0.009 mW standard cells
        (dut.u_part0, 2 copies)
    power_ratio: idle     echo_partition-idle-u_part1                 0.010 mW total,    0.009 mW standard cells
        (dut.u_part1, 2 copies)
    power_ratio: idle     sefton_erg-idle                             5.510 mW standard cells, 0.001 mW SRAMs
    power_ratio: idle     whole block                                 5.549 mW total,    5.547 mW standard cells
    power_ratio: partial  top cells 99.7%, partition cells 62.4% of full load
    power_ratio: idle     top cells 15.0%, partition cells 0.1% of full load
    power_ratio: whole block, idle/full, standard cells        5.3% (limit 15%)
    power_ratio: whole block, partial/full, total             75.4% (limit 60%)
    power_ratio: whole block, partial/full, standard cells    75.4% (limit 60%)
    power_ratio: FAIL: partial/full, total 75.4%; partial/full, standard cells 75.4%
    checks: FAIL: check-power
