Sign-off report excerpts
========================

Short excerpts of ``make signoff SIGNOFF_ARGS=--record`` at commit ``674c2e6``, run in a clean checkout with
``build/`` empty, as the sign-off command and the project's checks printed them. Each run's notes and items are in
its report, which ``signoff run`` writes under ``build/signoff/``.

Partition
---------

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 4 s
    PASS  structure    6 of 6 items passed, 17 s
    PASS  crossings    6 of 6 items passed, 40 s
    PASS  placement    3 of 3 items passed, 42 s
    PASS  grid         7 of 7 items passed, 48 s
    PASS  equiv        6 of 6 items passed, 61 s
    PASS  bench        15 of 15 items passed, 70 s
    PASS  parasitics   3 of 3 items passed, 88 s
    PASS  antenna      1 of 1 items passed, 90 s
    PASS  electrical   28 of 28 items passed, 90 s
    PASS  slack        63 of 63 items passed, 93 s
    PASS  corners      15 of 15 items passed, 104 s
    PASS  macros       11 of 11 items passed, 173 s
    PASS  clocks       15 of 15 items passed, 216 s
    PASS  exceptions   3 of 3 items passed, 216 s
    PASS  constrained  26 of 26 items passed, 216 s
    PASS  sdc          29 of 29 items passed, 217 s
    PASS  gatesim      24 of 24 items passed, 258 s
    PASS  power        3 of 3 items passed, 266 s
    PASS  coverage     3 of 3 items passed, 287 s
    PASS  routing      6 of 6 items passed, 293 s
    PASS  ir           2 of 2 items passed, 321 s
    PASS  mutants      2 of 2 items passed, 332 s
    PASS  lvs          11 of 11 items passed, 418 s
    PASS  rtl          7 of 7 items passed, 427 s
    PASS  drc          3 of 3 items passed, 1443 s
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

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 7 s
    PASS  structure    7 of 7 items passed, 24 s
    PASS  bench        17 of 17 items passed, 45 s
    PASS  equiv        6 of 6 items passed, 79 s
    PASS  crossings    15 of 15 items passed, 102 s
    PASS  antenna      1 of 1 items passed, 121 s
    PASS  placement    3 of 3 items passed, 139 s
    PASS  coverage     3 of 3 items passed, 169 s
    PASS  grid         7 of 7 items passed, 170 s
    PASS  electrical   28 of 28 items passed, 216 s
    PASS  parasitics   3 of 3 items passed, 218 s
    PASS  slack        72 of 72 items passed, 223 s
    PASS  corners      15 of 15 items passed, 244 s
    PASS  gatesim      24 of 24 items passed, 248 s
    PASS  exceptions   3 of 3 items passed, 320 s
    PASS  clocks       27 of 27 items passed, 321 s
    PASS  constrained  26 of 26 items passed, 321 s
    PASS  sdc          34 of 34 items passed, 326 s
    PASS  macros       15 of 15 items passed, 382 s
    PASS  power        5 of 5 items passed, 544 s
    PASS  ir           2 of 2 items passed, 989 s
    PASS  mutants      2 of 2 items passed, 1063 s
    PASS  routing      6 of 6 items passed, 1094 s
    PASS  rtl          7 of 7 items passed, 1100 s
    PASS  lvs          12 of 12 items passed, 1388 s
    PASS  drc          3 of 3 items passed, 1555 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    figures: bench_steady_start_ns=70557 bench_steady_end_ns=1.2535e+05 bench_dac_msps=230.02 bench_cycles=16368
        synth_cells=30593 die_area_um2=7.406e+06 core_area_um2=7.2811e+06 cell_area_um2=6.4569e+05
        wire_length_um=5.5634e+06 power_mw=111.65 period_ns=8.695 setup_slack_ns=0.28159 hold_slack_ns=0.10937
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
    clock_insertion: result slow sinks 15470 insertion 4.245 skew 0.522
    clock_insertion: miss: top leg to u_part0 at 2.326 ns over the budget of 2.0 ns
    clock_insertion: miss: top leg to u_part1 at 2.394 ns over the budget of 2.0 ns
    clock_insertion: miss: top leg to u_part2 at 2.428 ns over the budget of 2.0 ns
    clock_insertion: miss: top leg to u_part3 at 2.385 ns over the budget of 2.0 ns
    clock_insertion: result typ sinks 15470 insertion 2.740 skew 0.387
    clock_insertion: result fast sinks 15470 insertion 1.902 skew 0.321
    clock_insertion: FAIL: insertion delay or skew over its limit, or a corner not measured
    gating_share: PASS: every level and the whole block at 90% or more
    power_ratio: whole block, idle/full, standard cells        5.0% (limit 15%)
    power_ratio: whole block, partial/full, total             80.1% (limit 60%)
    power_ratio: whole block, partial/full, standard cells    80.1% (limit 60%)
    power_ratio: FAIL: partial/full, total 80.1%; partial/full, standard cells 80.1%
    cell_counts: PASS: 132116 cells in all, every planned size within 10%
    bist_sim: PASS: build/flow/sefton_erg/final.v and build/flow/echo_partition/route.v, 12 BIST runs: every SRAM
        passed and each stuck bit was found in its own SRAM
    checks: FAIL: check-clock check-power
    signoff: FAIL: checks
