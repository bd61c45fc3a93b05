Sign-off report excerpts
========================

..
   Excerpts copied from the output of the sign-off runs on the layouts of 98e9311; rerun those commands for the
   whole output.

Short excerpts of the sign-off of the layouts of ``98e9311``: the partition's ``signoff run --record`` at
``20e236d`` on its layout of ``1187d5f``, the top's ``signoff run --record`` at ``d63ae4f`` on the layout that
``make top-gds`` built at ``98e9311``, and ``make checks`` with the power runs on those layouts
(``runs/tracking_stop.rst``). The lines are given as the sign-off command and the project's checks printed them,
with long lines wrapped and notes left out. Each run's notes and items are in its report, which ``signoff run``
writes under ``build/signoff/``. ``--record`` wrote the figures to ``runs/signoff.csv``.

Partition
---------

::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  size         2 of 2 items passed, 3 s
    PASS  design       14 of 14 items passed, 4 s
    PASS  structure    6 of 6 items passed, 8 s
    PASS  crossings    6 of 6 items passed, 1172 s
    PASS  placement    3 of 3 items passed, 1827 s
    PASS  antenna      1 of 1 items passed, 1837 s
    PASS  lvs          11 of 11 items passed, 1871 s
    PASS  routing      6 of 6 items passed, 1879 s
    PASS  grid         7 of 7 items passed, 1942 s
    PASS  equiv        6 of 6 items passed, 1942 s
    PASS  parasitics   3 of 3 items passed, 2096 s
    PASS  electrical   28 of 28 items passed, 2097 s
    PASS  corners      15 of 15 items passed, 2097 s
    PASS  slack        63 of 63 items passed, 2097 s
    PASS  coverage     3 of 3 items passed, 2098 s
    PASS  drc          3 of 3 items passed, 3417 s
    PASS  macros       11 of 11 items passed, 3820 s
    PASS  bench        15 of 15 items passed, 3836 s
    PASS  clocks       15 of 15 items passed, 3844 s
    PASS  constrained  26 of 26 items passed, 3844 s
    PASS  exceptions   3 of 3 items passed, 3845 s
    PASS  sdc          29 of 29 items passed, 3845 s
    PASS  power        3 of 3 items passed, 3852 s
    PASS  ir           2 of 2 items passed, 3893 s
    PASS  rtl          7 of 7 items passed, 3930 s
    PASS  gatesim      24 of 24 items passed, 4005 s
    PASS  mutants      2 of 2 items passed, 4122 s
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
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 3 s
    PASS  structure    7 of 7 items passed, 16 s
    PASS  equiv        6 of 6 items passed, 597 s
    PASS  placement    3 of 3 items passed, 600 s
    PASS  crossings    16 of 16 items passed, 611 s
    PASS  antenna      1 of 1 items passed, 622 s
    PASS  grid         7 of 7 items passed, 1150 s
    PASS  bench        17 of 17 items passed, 1972 s
    PASS  parasitics   3 of 3 items passed, 1974 s
    PASS  electrical   28 of 28 items passed, 1978 s
    PASS  slack        72 of 72 items passed, 1981 s
    PASS  corners      15 of 15 items passed, 1984 s
    PASS  coverage     3 of 3 items passed, 1989 s
    PASS  power        5 of 5 items passed, 2003 s
    PASS  rtl          7 of 7 items passed, 2025 s
    PASS  routing      6 of 6 items passed, 2086 s
    PASS  macros       15 of 15 items passed, 2378 s
    PASS  clocks       27 of 27 items passed, 2440 s
    PASS  constrained  26 of 26 items passed, 2440 s
    PASS  exceptions   3 of 3 items passed, 2441 s
    PASS  sdc          34 of 34 items passed, 2441 s
    PASS  ir           2 of 2 items passed, 2458 s
    PASS  gatesim      24 of 24 items passed, 2458 s
    PASS  drc          3 of 3 items passed, 2478 s
    PASS  lvs          12 of 12 items passed, 2520 s
    PASS  mutants      2 of 2 items passed, 2780 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    figures: bench_steady_start_ns=70592 bench_steady_end_ns=1.2539e+05 bench_dac_msps=230.02 bench_cycles=29909
        synth_cells=21772 die_area_um2=7.406e+06 core_area_um2=7.2811e+06 cell_area_um2=5.6306e+05
        wire_length_um=4.8447e+06 power_mw=105.56 period_ns=8.695 setup_slack_ns=0.27444 hold_slack_ns=0.071705
        timed_endpoints=38542 exceptions=13 excepted_endpoints=468 max_delays_ns=8
    SIGNOFF PASS sefton_erg: 30 passed; not applicable: frozen, rebuilt, faults, record

Project checks
--------------

::

    scan_shift: PASS: echo_partition, 4 chains of 683/685/683/684 flops flushed
    scan_shift: PASS: sefton_erg, 20 chains of
        683/685/683/684/683/685/683/684/683/685/683/684/683/685/683/684/1018/1015/1020/1017 flops flushed
    xprop_sim: PASS: netlist: no control output unknown after reset
    xprop_sim: PASS: rtl, netlist: no control output unknown after reset
    flat_timing: mode   corner  setup_ns  hold_ns  worst setup endpoint / worst hold endpoint
    flat_timing: func   slow        0.20     0.18  u_code_writer.u_master_code.rdata[12]$_DFFE_PP_/D /
        u_part0/u_sequencer.u_frame_table.u_macro/A_DIN[5]
    flat_timing: func   fast        2.85     0.04
        u_part2/g_target[0].u_target.u_prefetch.word_index[3][3]$_DFF_PN0_/SCD /
        u_part1/u_code.u_code_copy.u_macro/A_DIN[54]
    flat_timing: shift  slow        7.54     0.25  u_clock_control.u_core_reset.stage[0]$_DFF_PN0_/RESET_B /
        u_part2/u_code.u_code_copy.u_macro/A_BIST_DIN[29]
    flat_timing: shift  fast        7.82     0.07  u_clock_control.u_core_reset.stage[0]$_DFF_PN0_/RESET_B /
        u_part3/u_code.u_code_copy.u_macro/A_BIST_DIN[29]
    flat_timing: bist   slow        0.20     0.18  u_code_writer.u_master_code.rdata[12]$_DFFE_PP_/D /
        u_part0/u_sequencer.u_frame_table.u_macro/A_DIN[5]
    flat_timing: bist   fast        2.85     0.04
        u_part2/g_target[0].u_target.u_prefetch.word_index[3][3]$_DFF_PN0_/SCD /
        u_part1/u_code.u_code_copy.u_macro/A_DIN[54]
    flat_timing: PASS: every mode and corner meets setup and hold
    clock_insertion: result slow sinks 14803 insertion 3.954 skew 0.607
    clock_insertion: leg slow u_part0 top 1.939 block 1.646
    clock_insertion: leg slow u_part1 top 1.909 block 1.716
    clock_insertion: leg slow u_part2 top 1.924 block 1.712
    clock_insertion: leg slow u_part3 top 1.941 block 1.716
    clock_insertion: result typ sinks 14803 insertion 2.474 skew 0.429
    clock_insertion: result fast sinks 14803 insertion 1.618 skew 0.311
    clock_insertion: PASS: insertion delay within 5.1 ns and skew within 0.7 ns at every corner
    gating_share: PASS: every level and the whole block at 90% or more
    power_ratio: full     echo_partition-workload                    17.001 mW total,   16.997 mW standard cells
        (dut.u_part0, 2 copies)
    power_ratio: full     echo_partition-workload-u_part1            17.196 mW total,   17.192 mW standard cells
        (dut.u_part1, 2 copies)
    power_ratio: full     sefton_erg-workload                        37.550 mW standard cells, 0.003 mW SRAMs
    power_ratio: full     whole block                               105.946 mW total,  105.929 mW standard cells
    power_ratio: partial  echo_partition-partial                     10.736 mW total,   10.734 mW standard cells
        (dut.u_part0, 2 copies)
    power_ratio: partial  echo_partition-partial-u_part1             10.597 mW total,   10.595 mW standard cells
        (dut.u_part1, 2 copies)
    power_ratio: partial  sefton_erg-partial                         37.437 mW standard cells, 0.003 mW SRAMs
    power_ratio: partial  whole block                                80.106 mW total,   80.096 mW standard cells
    power_ratio: idle     echo_partition-idle                         0.010 mW total,    0.009 mW standard cells
        (dut.u_part0, 2 copies)
    power_ratio: idle     echo_partition-idle-u_part1                 0.010 mW total,    0.009 mW standard cells
        (dut.u_part1, 2 copies)
    power_ratio: idle     sefton_erg-idle                             5.452 mW standard cells, 0.001 mW SRAMs
    power_ratio: idle     whole block                                 5.492 mW total,    5.489 mW standard cells
    power_ratio: partial  top cells 99.7%, partition cells 62.4% of full load
    power_ratio: idle     top cells 14.5%, partition cells 0.1% of full load
    power_ratio: whole block, idle/full, standard cells        5.2% (limit 15%)
    power_ratio: whole block, partial/full, total             75.6% (limit 60%)
    power_ratio: whole block, partial/full, standard cells    75.6% (limit 60%)
    power_ratio: FAIL: partial/full, total 75.6%; partial/full, standard cells 75.6%
    cell_counts: PASS: 123007 cells in all, every planned size within 10%
    bist_sim: PASS: build/flow/sefton_erg/final.v and build/flow/echo_partition/route.v, 12 BIST runs: every SRAM
        passed and each stuck bit was found in its own SRAM
    checks: FAIL: check-power
