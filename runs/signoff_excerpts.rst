Sign-off report excerpts
========================

Short excerpts of the whole sign-off runs, as the sign-off command printed them: the partition's at commit
``1d51914`` and the top's at commit ``9ed0795``. Each run's notes and items are in its report, which
``signoff run`` writes under ``build/signoff/``.

Partition
---------

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  size         2 of 2 items passed, 4 s
    PASS  design       14 of 14 items passed, 6 s
    PASS  structure    6 of 6 items passed, 14 s
    PASS  crossings    6 of 6 items passed, 32 s
    PASS  antenna      1 of 1 items passed, 41 s
    PASS  grid         7 of 7 items passed, 42 s
    PASS  placement    3 of 3 items passed, 44 s
    PASS  bench        15 of 15 items passed, 46 s
    PASS  equiv        6 of 6 items passed, 47 s
    PASS  parasitics   3 of 3 items passed, 69 s
    PASS  electrical   28 of 28 items passed, 71 s
    PASS  slack        63 of 63 items passed, 72 s
    PASS  corners      15 of 15 items passed, 72 s
    PASS  coverage     3 of 3 items passed, 89 s
    PASS  macros       11 of 11 items passed, 98 s
    PASS  clocks       15 of 15 items passed, 108 s
    PASS  constrained  26 of 26 items passed, 108 s
    PASS  exceptions   3 of 3 items passed, 108 s
    PASS  sdc          29 of 29 items passed, 109 s
    PASS  gatesim      24 of 24 items passed, 232 s
    PASS  power        3 of 3 items passed, 244 s
    PASS  routing      6 of 6 items passed, 269 s
    PASS  mutants      2 of 2 items passed, 275 s
    PASS  ir           2 of 2 items passed, 292 s
    PASS  lvs          11 of 11 items passed, 386 s
    PASS  rtl          7 of 7 items passed, 396 s
    PASS  drc          3 of 3 items passed, 1351 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: bench_steady_start_ns=70557 bench_steady_end_ns=1.2535e+05 bench_dac_msps=230.02
        bench_cycles=16368 synth_cells=18779 die_area_um2=1.1616e+06 core_area_um2=1.1104e+06
        cell_area_um2=3.7e+05 wire_length_um=1.441e+06 power_mw=8.2292 period_ns=8.695 setup_slack_ns=0.79988
        hold_slack_ns=0.039351 timed_endpoints=24905 exceptions=11 excepted_endpoints=0
    SIGNOFF PASS echo_partition: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

Top
---

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 6 s
    PASS  structure    7 of 7 items passed, 20 s
    PASS  bench        17 of 17 items passed, 34 s
    PASS  equiv        6 of 6 items passed, 53 s
    PASS  antenna      1 of 1 items passed, 79 s
    PASS  crossings    15 of 15 items passed, 86 s
    PASS  grid         7 of 7 items passed, 128 s
    PASS  placement    3 of 3 items passed, 130 s
    PASS  coverage     3 of 3 items passed, 145 s
    PASS  parasitics   3 of 3 items passed, 161 s
    PASS  electrical   28 of 28 items passed, 162 s
    PASS  slack        72 of 72 items passed, 164 s
    PASS  corners      15 of 15 items passed, 168 s
    PASS  gatesim      24 of 24 items passed, 210 s
    PASS  macros       15 of 15 items passed, 263 s
    PASS  power        5 of 5 items passed, 267 s
    PASS  constrained  26 of 26 items passed, 308 s
    PASS  clocks       27 of 27 items passed, 309 s
    PASS  exceptions   3 of 3 items passed, 310 s
    PASS  sdc          34 of 34 items passed, 311 s
    PASS  ir           2 of 2 items passed, 917 s
    PASS  routing      6 of 6 items passed, 918 s
    PASS  mutants      2 of 2 items passed, 1018 s
    PASS  rtl          7 of 7 items passed, 1110 s
    PASS  lvs          12 of 12 items passed, 1411 s
    PASS  drc          3 of 3 items passed, 1566 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    figures: bench_steady_start_ns=70557 bench_steady_end_ns=1.2535e+05 bench_dac_msps=230.02
        bench_cycles=16368 synth_cells=30795 die_area_um2=7.406e+06 core_area_um2=7.2811e+06
        cell_area_um2=6.6164e+05 wire_length_um=5.3031e+06 power_mw=74.172 period_ns=8.695
        setup_slack_ns=0.45547 hold_slack_ns=0.10752 timed_endpoints=42535 exceptions=13
        excepted_endpoints=468 max_delays_ns=8
    SIGNOFF PASS sefton_erg: 30 passed; not applicable: frozen, rebuilt, faults, record

Notes printed by the top's run
------------------------------

Some of the notes that the top's run printed beside its passes, which say what it left out:

::

    drc    note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
    drc    note: density was not checked
    rtl    note: not a full proof: 450 of 15624 compare points rest on 20000 random cycles
    slack  note: timed by the project's Liberty views as given, not flat: echo_partition
    corners note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88
    power  note: each echo_partition counts with the 8.229 mW of its own run
    ir     note: static, with ideal supplies: VDD over its 5 pin shapes on TopMetal2; VSS over its 5 pin shapes
