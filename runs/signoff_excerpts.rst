Sign-off report excerpts
========================

Short excerpts of ``make signoff SIGNOFF_ARGS=--record`` at commit ``d9d978e``, in the checkout of the work, whose
``build/`` held the layouts that the same committed inputs had built before the commit, so make rebuilt nothing.
The lines are given as the sign-off command and the project's checks printed them. Each run's notes and items are
in its report, which ``signoff run`` writes under ``build/signoff/``. The run of ``034bdde``, on the layouts before
the carrier restore moved into the targets, gave SIGNOFF PASS at both levels (partition 29 checks, top 30) and is
described in ``runs/release.rst``.

Partition
---------

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  size         2 of 2 items passed, 3 s
    PASS  design       14 of 14 items passed, 5 s
    PASS  structure    6 of 6 items passed, 11 s
    PASS  crossings    6 of 6 items passed, 25 s
    PASS  antenna      1 of 1 items passed, 26 s
    PASS  grid         7 of 7 items passed, 40 s
    PASS  placement    3 of 3 items passed, 42 s
    PASS  equiv        6 of 6 items passed, 44 s
    PASS  bench        15 of 15 items passed, 58 s
    PASS  parasitics   3 of 3 items passed, 61 s
    PASS  corners      15 of 15 items passed, 63 s
    PASS  electrical   28 of 28 items passed, 63 s
    PASS  slack        63 of 63 items passed, 65 s
    PASS  clocks       15 of 15 items passed, 137 s
    PASS  constrained  26 of 26 items passed, 146 s
    PASS  exceptions   3 of 3 items passed, 152 s
    PASS  sdc          29 of 29 items passed, 153 s
    PASS  gatesim      24 of 24 items passed, 194 s
    PASS  macros       11 of 11 items passed, 216 s
    PASS  coverage     3 of 3 items passed, 218 s
    PASS  routing      6 of 6 items passed, 226 s
    PASS  power        3 of 3 items passed, 245 s
    PASS  mutants      2 of 2 items passed, 253 s
    PASS  ir           2 of 2 items passed, 275 s
    PASS  lvs          11 of 11 items passed, 341 s
    PASS  rtl          7 of 7 items passed, 357 s
    PASS  drc          3 of 3 items passed, 1194 s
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

The mutant check is open on the pending list's row for the proof time of one equivalent mutant::

    fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent); see /var/cache/sefton-erg/build/signoff/sefton_erg/mutants/mutants.csv

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 3 s
    PASS  structure    7 of 7 items passed, 15 s
    PASS  equiv        6 of 6 items passed, 30 s
    PASS  bench        17 of 17 items passed, 62 s
    PASS  crossings    15 of 15 items passed, 62 s
    PASS  placement    3 of 3 items passed, 100 s
    PASS  electrical   28 of 28 items passed, 109 s
    PASS  parasitics   3 of 3 items passed, 110 s
    PASS  slack        72 of 72 items passed, 115 s
    PASS  grid         7 of 7 items passed, 118 s
    PASS  corners      15 of 15 items passed, 122 s
    PASS  antenna      1 of 1 items passed, 128 s
    PASS  coverage     3 of 3 items passed, 175 s
    PASS  constrained  26 of 26 items passed, 207 s
    PASS  clocks       27 of 27 items passed, 207 s
    PASS  exceptions   3 of 3 items passed, 207 s
    PASS  sdc          34 of 34 items passed, 208 s
    PASS  gatesim      24 of 24 items passed, 227 s
    PASS  macros       15 of 15 items passed, 244 s
    PASS  power        5 of 5 items passed, 468 s
    PASS  ir           2 of 2 items passed, 931 s
    PASS  routing      6 of 6 items passed, 940 s
    OPEN  mutants      1 of 2 items passed, 1008 s
    PASS  rtl          7 of 7 items passed, 1041 s
    PASS  lvs          12 of 12 items passed, 1319 s
    PASS  drc          3 of 3 items passed, 1498 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    figures: bench_steady_start_ns=70557 bench_steady_end_ns=1.2535e+05 bench_dac_msps=230.02 bench_cycles=16368
        synth_cells=21640 die_area_um2=7.406e+06 core_area_um2=7.2811e+06 cell_area_um2=5.5234e+05
        wire_length_um=4.7377e+06 power_mw=103.38 period_ns=8.695 setup_slack_ns=0.2953 hold_slack_ns=0.11148
        timed_endpoints=38195 exceptions=13 excepted_endpoints=468 max_delays_ns=8
    SIGNOFF OPEN sefton_erg (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, faults, record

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
    power_ratio: partial  top cells 99.8%, partition cells 62.8% of full load
    power_ratio: whole block, idle/full, standard cells        5.0% (limit 15%)
    power_ratio: whole block, partial/full, total             75.8% (limit 60%)
    power_ratio: whole block, partial/full, standard cells    75.8% (limit 60%)
    power_ratio: FAIL: partial/full, total 75.8%; partial/full, standard cells 75.8%
    cell_counts: PASS: 124976 cells in all, every planned size within 10%
    bist_sim: PASS: build/flow/sefton_erg/final.v and build/flow/echo_partition/route.v, 12 BIST runs: every SRAM
        passed and each stuck bit was found in its own SRAM
    checks: FAIL: check-power
    signoff: FAIL: checks
