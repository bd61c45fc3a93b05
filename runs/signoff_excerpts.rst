Sign-off report excerpts
========================

..
   Excerpts copied from the output of ``make signoff SIGNOFF_ARGS=--record`` (release 1.2); rerun that command
   for the whole output.

Short excerpts of ``make signoff SIGNOFF_ARGS=--record`` at commit ``04ed49c`` (release 1.2), run in a clean
checkout with an empty ``build/``, 4 threads and placement seed 1, so both levels were built from the committed
files. Its layouts are those of ``d9d978e``: the DEF files and the synthesized netlists have the same checksums as
the build of ``c4fbe46`` recorded in ``runs/timing_and_grid.rst``. The lines are given as the sign-off command and
the project's checks printed them, with long lines wrapped and notes left out. Each run's notes and items are in its
report, which ``signoff run`` writes under ``build/signoff/``. ``--record`` wrote the same figures that
``runs/signoff.csv`` already held, so the file did not change. ``make signoff`` ended with an error only because
``make checks`` fails on the partial-load ratio, which the pending list holds.

Partition
---------

::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  size         2 of 2 items passed, 4 s
    PASS  design       14 of 14 items passed, 8 s
    PASS  structure    6 of 6 items passed, 13 s
    PASS  crossings    6 of 6 items passed, 44 s
    PASS  placement    3 of 3 items passed, 51 s
    PASS  bench        15 of 15 items passed, 58 s
    PASS  equiv        6 of 6 items passed, 58 s
    PASS  antenna      1 of 1 items passed, 72 s
    PASS  grid         7 of 7 items passed, 74 s
    PASS  parasitics   3 of 3 items passed, 86 s
    PASS  electrical   28 of 28 items passed, 92 s
    PASS  slack        63 of 63 items passed, 95 s
    PASS  corners      15 of 15 items passed, 100 s
    PASS  coverage     3 of 3 items passed, 120 s
    PASS  macros       11 of 11 items passed, 131 s
    PASS  clocks       15 of 15 items passed, 134 s
    PASS  exceptions   3 of 3 items passed, 134 s
    PASS  constrained  26 of 26 items passed, 134 s
    PASS  sdc          29 of 29 items passed, 134 s
    PASS  gatesim      24 of 24 items passed, 292 s
    PASS  power        3 of 3 items passed, 300 s
    PASS  routing      6 of 6 items passed, 333 s
    PASS  mutants      2 of 2 items passed, 354 s
    PASS  ir           2 of 2 items passed, 364 s
    PASS  lvs          11 of 11 items passed, 464 s
    PASS  rtl          7 of 7 items passed, 478 s
    PASS  drc          3 of 3 items passed, 1506 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: bench_steady_start_ns=70557 bench_steady_end_ns=1.2535e+05 bench_dac_msps=230.02 bench_cycles=16368
        synth_cells=18757 die_area_um2=1.1616e+06 core_area_um2=1.1104e+06 cell_area_um2=3.6849e+05
        wire_length_um=1.4393e+06 power_mw=16.73 period_ns=8.695 setup_slack_ns=0.81515 hold_slack_ns=0.038639
        timed_endpoints=23869 exceptions=11 excepted_endpoints=0
    SIGNOFF PASS echo_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Top
---

The top's mutant check caught 26 of 30 over all modules and 16 of 20 in control logic, with the proof of the one
equivalent mutant (``doppler``, a never-reset register of a target's Doppler NCO) undecided, so the bar holds
without it.

::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 4 s
    PASS  structure    7 of 7 items passed, 24 s
    PASS  equiv        6 of 6 items passed, 80 s
    PASS  crossings    15 of 15 items passed, 92 s
    PASS  bench        17 of 17 items passed, 129 s
    PASS  placement    3 of 3 items passed, 148 s
    PASS  parasitics   3 of 3 items passed, 156 s
    PASS  electrical   28 of 28 items passed, 159 s
    PASS  slack        72 of 72 items passed, 164 s
    PASS  antenna      1 of 1 items passed, 172 s
    PASS  corners      15 of 15 items passed, 174 s
    PASS  grid         7 of 7 items passed, 179 s
    PASS  coverage     3 of 3 items passed, 241 s
    PASS  constrained  26 of 26 items passed, 282 s
    PASS  exceptions   3 of 3 items passed, 282 s
    PASS  clocks       27 of 27 items passed, 282 s
    PASS  sdc          34 of 34 items passed, 284 s
    PASS  gatesim      24 of 24 items passed, 315 s
    PASS  power        5 of 5 items passed, 332 s
    PASS  macros       15 of 15 items passed, 401 s
    PASS  routing      6 of 6 items passed, 596 s
    PASS  ir           2 of 2 items passed, 988 s
    PASS  mutants      2 of 2 items passed, 1029 s
    PASS  rtl          7 of 7 items passed, 1231 s
    PASS  lvs          12 of 12 items passed, 1517 s
    PASS  drc          3 of 3 items passed, 1702 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    figures: bench_steady_start_ns=70557 bench_steady_end_ns=1.2535e+05 bench_dac_msps=230.02 bench_cycles=16368
        synth_cells=21640 die_area_um2=7.406e+06 core_area_um2=7.2811e+06 cell_area_um2=5.5234e+05
        wire_length_um=4.7377e+06 power_mw=103.38 period_ns=8.695 setup_slack_ns=0.2953 hold_slack_ns=0.11148
        timed_endpoints=38195 exceptions=13 excepted_endpoints=468 max_delays_ns=8
    SIGNOFF PASS sefton_erg: 30 passed; not applicable: frozen, rebuilt, faults, record

Project checks
--------------

::

    scan_shift: PASS: echo_partition, 4 chains of 684/684/683/684 flops flushed
    scan_shift: PASS: sefton_erg, 20 chains of
        684/684/683/684/684/684/683/684/684/684/683/684/684/684/683/684/1011/1010/1011/1010 flops flushed
    xprop_sim: PASS: netlist: no control output unknown after reset
    xprop_sim: PASS: rtl, netlist: no control output unknown after reset
    flat_timing: mode   corner  setup_ns  hold_ns  worst setup endpoint / worst hold endpoint
    flat_timing: func   slow        0.17     0.17  u_combiner.u_carrier_phase.nco_phase1[23]$_DFFE_PN0P_/D /
        u_part3/u_sequencer.u_frame_table.u_macro/A_DIN[18]
    flat_timing: func   fast        2.84     0.03  u_front_end.in_q0[2]$_DFFE_PP_/D /
        u_part3/u_code.u_code_copy.u_macro/A_DIN[56]
    flat_timing: shift  slow        6.91     0.27  u_clock_control.u_core_reset.stage[1]$_DFF_PN0_/RESET_B /
        u_part3/u_sequencer.u_frame_table.u_macro/A_BIST_DIN[23]
    flat_timing: shift  fast        7.56     0.07  u_clock_control.u_core_reset.stage[0]$_DFF_PN0_/RESET_B /
        u_part3/u_sequencer.u_frame_table.u_macro/A_BIST_ADDR[3]
    flat_timing: bist   slow        0.17     0.17  u_combiner.u_carrier_phase.nco_phase1[23]$_DFFE_PN0P_/D /
        u_part3/u_sequencer.u_frame_table.u_macro/A_DIN[18]
    flat_timing: bist   fast        2.84     0.03  u_front_end.in_q0[2]$_DFFE_PP_/D /
        u_part3/u_code.u_code_copy.u_macro/A_DIN[56]
    flat_timing: PASS: every mode and corner meets setup and hold
    clock_insertion: result slow sinks 14780 insertion 3.999 skew 0.679
    clock_insertion: leg slow u_part0 top 1.923 block 1.639
    clock_insertion: leg slow u_part1 top 1.937 block 1.639
    clock_insertion: leg slow u_part2 top 1.908 block 1.679
    clock_insertion: leg slow u_part3 top 1.903 block 1.682
    clock_insertion: result typ sinks 14780 insertion 2.490 skew 0.419
    clock_insertion: result fast sinks 14780 insertion 1.674 skew 0.334
    clock_insertion: PASS: insertion delay within 5.1 ns and skew within 0.7 ns at every corner
    gating_share: PASS: every level and the whole block at 90% or more
    power_ratio: full     echo_partition-workload                    16.730 mW total,   16.727 mW standard cells
        (dut.u_part0, 2 copies)
    power_ratio: full     echo_partition-workload-u_part1            16.929 mW total,   16.925 mW standard cells
        (dut.u_part1, 2 copies)
    power_ratio: full     sefton_erg-workload                        36.460 mW standard cells, 0.003 mW SRAMs
    power_ratio: full     whole block                               103.781 mW total,  103.764 mW standard cells
    power_ratio: partial  echo_partition-partial                     10.555 mW total,   10.554 mW standard cells
        (dut.u_part0, 2 copies)
    power_ratio: partial  echo_partition-partial-u_part1             10.595 mW total,   10.594 mW standard cells
        (dut.u_part1, 2 copies)
    power_ratio: partial  sefton_erg-partial                         36.373 mW standard cells, 0.003 mW SRAMs
    power_ratio: partial  whole block                                78.678 mW total,   78.668 mW standard cells
    power_ratio: idle     echo_partition-idle                         0.010 mW total,    0.009 mW standard cells
        (dut.u_part0, 2 copies)
    power_ratio: idle     echo_partition-idle-u_part1                 0.010 mW total,    0.009 mW standard cells
        (dut.u_part1, 2 copies)
    power_ratio: idle     sefton_erg-idle                             5.182 mW standard cells, 0.001 mW SRAMs
    power_ratio: idle     whole block                                 5.223 mW total,    5.220 mW standard cells
    power_ratio: partial  top cells 99.8%, partition cells 62.8% of full load
    power_ratio: idle     top cells 14.2%, partition cells 0.1% of full load
    power_ratio: whole block, idle/full, standard cells        5.0% (limit 15%)
    power_ratio: whole block, partial/full, total             75.8% (limit 60%)
    power_ratio: whole block, partial/full, standard cells    75.8% (limit 60%)
    power_ratio: FAIL: partial/full, total 75.8%; partial/full, standard cells 75.8%
    cell_counts: PASS: 124976 cells in all, every planned size within 10%
    bist_sim: PASS: build/flow/sefton_erg/final.v and build/flow/echo_partition/route.v, 12 BIST runs: every SRAM
        passed and each stuck bit was found in its own SRAM
    checks: FAIL: check-power
    signoff: FAIL: checks
