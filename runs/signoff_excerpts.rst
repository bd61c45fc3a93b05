Sign-off report excerpts
========================

Short excerpts of ``make signoff SIGNOFF_ARGS=--record`` at commit ``034bdde``, run in a clean checkout. The same
checkout had built both levels from an empty ``build/`` in a ``make signoff`` started at ``8fddbbe`` and moved to
``d9a144d`` while it ran (documents, the pending list and a comment of the clock tree script), which was stopped
once the top's electrical check had failed. At ``034bdde`` make ran again the stages whose inputs had changed: the
top's clock stage, whose database came out the same, and its final stage. The lines are given as the sign-off
command and the project's checks printed them. Each run's notes and items are in its report, which ``signoff run``
writes under ``build/signoff/``.

Partition
---------

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 3 s
    PASS  structure    6 of 6 items passed, 9 s
    PASS  crossings    6 of 6 items passed, 30 s
    PASS  placement    3 of 3 items passed, 35 s
    PASS  bench        15 of 15 items passed, 37 s
    PASS  equiv        6 of 6 items passed, 38 s
    PASS  grid         7 of 7 items passed, 44 s
    PASS  antenna      1 of 1 items passed, 44 s
    PASS  parasitics   3 of 3 items passed, 58 s
    PASS  electrical   28 of 28 items passed, 62 s
    PASS  slack        63 of 63 items passed, 63 s
    PASS  corners      15 of 15 items passed, 63 s
    PASS  coverage     3 of 3 items passed, 78 s
    PASS  macros       11 of 11 items passed, 129 s
    PASS  clocks       15 of 15 items passed, 140 s
    PASS  constrained  26 of 26 items passed, 141 s
    PASS  exceptions   3 of 3 items passed, 153 s
    PASS  sdc          29 of 29 items passed, 161 s
    PASS  gatesim      24 of 24 items passed, 204 s
    PASS  power        3 of 3 items passed, 229 s
    PASS  routing      6 of 6 items passed, 238 s
    PASS  ir           2 of 2 items passed, 263 s
    PASS  mutants      2 of 2 items passed, 272 s
    PASS  lvs          11 of 11 items passed, 353 s
    PASS  rtl          7 of 7 items passed, 371 s
    PASS  drc          3 of 3 items passed, 1320 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: bench_steady_start_ns=70557 bench_steady_end_ns=1.2535e+05 bench_dac_msps=230.02 bench_cycles=16368
        synth_cells=18695 die_area_um2=1.1616e+06 core_area_um2=1.1104e+06 cell_area_um2=3.7103e+05
        wire_length_um=1.4123e+06 power_mw=15.811 period_ns=8.695 setup_slack_ns=0.64956 hold_slack_ns=0.057838
        timed_endpoints=24901 exceptions=11 excepted_endpoints=0
    SIGNOFF PASS echo_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Top
---

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 8 s
    PASS  structure    7 of 7 items passed, 24 s
    PASS  bench        17 of 17 items passed, 45 s
    PASS  placement    3 of 3 items passed, 58 s
    PASS  equiv        6 of 6 items passed, 71 s
    PASS  crossings    15 of 15 items passed, 87 s
    PASS  antenna      1 of 1 items passed, 112 s
    PASS  coverage     3 of 3 items passed, 149 s
    PASS  grid         7 of 7 items passed, 152 s
    PASS  parasitics   3 of 3 items passed, 190 s
    PASS  electrical   28 of 28 items passed, 196 s
    PASS  slack        72 of 72 items passed, 201 s
    PASS  corners      15 of 15 items passed, 213 s
    PASS  gatesim      24 of 24 items passed, 249 s
    PASS  constrained  26 of 26 items passed, 314 s
    PASS  clocks       27 of 27 items passed, 314 s
    PASS  exceptions   3 of 3 items passed, 315 s
    PASS  sdc          34 of 34 items passed, 316 s
    PASS  power        5 of 5 items passed, 318 s
    PASS  macros       15 of 15 items passed, 320 s
    PASS  ir           2 of 2 items passed, 923 s
    PASS  mutants      2 of 2 items passed, 1102 s
    PASS  routing      6 of 6 items passed, 1112 s
    PASS  rtl          7 of 7 items passed, 1128 s
    PASS  lvs          12 of 12 items passed, 1425 s
    PASS  drc          3 of 3 items passed, 1600 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    figures: bench_steady_start_ns=70557 bench_steady_end_ns=1.2535e+05 bench_dac_msps=230.02 bench_cycles=16368
        synth_cells=30593 die_area_um2=7.406e+06 core_area_um2=7.2811e+06 cell_area_um2=6.4154e+05
        wire_length_um=5.5805e+06 power_mw=111.19 period_ns=8.695 setup_slack_ns=0.24169 hold_slack_ns=0.11057
        timed_endpoints=40915 exceptions=13 excepted_endpoints=468 max_delays_ns=8
    SIGNOFF PASS sefton_erg: 30 passed; not applicable: frozen, rebuilt, faults, record

Project checks
--------------

::

    scan_shift: PASS: echo_partition, 4 chains of 700/703/700/702 flops flushed
    scan_shift: PASS: sefton_erg, 20 chains of
        700/703/700/702/700/703/700/702/700/703/700/702/700/703/700/702/1113/1113/1113/1113 flops flushed
    xprop_sim: PASS: netlist: no control output unknown after reset
    xprop_sim: PASS: rtl, netlist: no control output unknown after reset
    flat_timing: PASS: every mode and corner meets setup and hold
    clock_insertion: result slow sinks 15470 insertion 3.973 skew 0.642
    clock_insertion: leg slow u_part0 top 1.963 block 1.629
    clock_insertion: leg slow u_part1 top 1.970 block 1.628
    clock_insertion: leg slow u_part2 top 1.955 block 1.628
    clock_insertion: leg slow u_part3 top 1.950 block 1.630
    clock_insertion: result typ sinks 15470 insertion 2.481 skew 0.408
    clock_insertion: result fast sinks 15470 insertion 1.626 skew 0.278
    clock_insertion: PASS: insertion delay within 5.1 ns and skew within 0.7 ns at every corner
    gating_share: PASS: every level and the whole block at 90% or more
    power_ratio: whole block, idle/full, standard cells        4.7% (limit 15%)
    power_ratio: whole block, partial/full, total             80.0% (limit 60%)
    power_ratio: whole block, partial/full, standard cells    80.0% (limit 60%)
    power_ratio: FAIL: partial/full, total 80.0%; partial/full, standard cells 80.0%
    cell_counts: PASS: 132006 cells in all, every planned size within 10%
    bist_sim: PASS: build/flow/sefton_erg/final.v and build/flow/echo_partition/route.v, 12 BIST runs: every
        SRAM passed and each stuck bit was found in its own SRAM
    checks: FAIL: check-power
    signoff: FAIL: checks
