Sign-off report excerpts
========================

..
   Excerpts copied from the output of the sign-off runs on the layouts of the stop mend; rerun those commands for
   the whole output.

Short excerpts of the sign-off of the layouts of the stop mend: the partition's ``signoff run --record`` at
``73a4879`` on its layout of ``1187d5f``, the top's ``signoff run --record`` at ``a3d6f71`` on the layout that ``make
top-gds`` built there, and ``make checks`` with the power runs (``runs/tracking_stop.rst``). The lines are given as
the sign-off command and the project's checks printed them, with long lines wrapped and notes left out. Each run's
notes and items are in its report, which ``signoff run`` writes under ``build/signoff/``. ``--record`` wrote the
figures to ``runs/signoff.csv``.

Partition
---------

::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  size         2 of 2 items passed, 4 s
    PASS  design       14 of 14 items passed, 6 s
    PASS  structure    6 of 6 items passed, 13 s
    PASS  placement    3 of 3 items passed, 42 s
    PASS  antenna      1 of 1 items passed, 71 s
    PASS  equiv        6 of 6 items passed, 158 s
    PASS  grid         7 of 7 items passed, 702 s
    PASS  lvs          11 of 11 items passed, 815 s
    PASS  crossings    6 of 6 items passed, 1227 s
    PASS  routing      6 of 6 items passed, 1811 s
    PASS  macros       11 of 11 items passed, 1823 s
    PASS  parasitics   3 of 3 items passed, 1842 s
    PASS  corners      15 of 15 items passed, 1843 s
    PASS  electrical   28 of 28 items passed, 1843 s
    PASS  slack        63 of 63 items passed, 1843 s
    PASS  bench        15 of 15 items passed, 1905 s
    PASS  coverage     3 of 3 items passed, 1910 s
    PASS  clocks       15 of 15 items passed, 1980 s
    PASS  exceptions   3 of 3 items passed, 1980 s
    PASS  constrained  26 of 26 items passed, 1980 s
    PASS  sdc          29 of 29 items passed, 1980 s
    PASS  power        3 of 3 items passed, 1996 s
    PASS  rtl          7 of 7 items passed, 2031 s
    PASS  ir           2 of 2 items passed, 2252 s
    PASS  gatesim      24 of 24 items passed, 2256 s
    PASS  mutants      2 of 2 items passed, 2392 s
    PASS  drc          3 of 3 items passed, 2874 s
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
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 3 s
    PASS  structure    7 of 7 items passed, 15 s
    PASS  equiv        6 of 6 items passed, 505 s
    PASS  crossings    16 of 16 items passed, 532 s
    PASS  bench        17 of 17 items passed, 1122 s
    PASS  coverage     3 of 3 items passed, 1611 s
    PASS  antenna      1 of 1 items passed, 1618 s
    PASS  electrical   28 of 28 items passed, 1655 s
    PASS  parasitics   3 of 3 items passed, 1655 s
    PASS  slack        72 of 72 items passed, 1657 s
    PASS  corners      15 of 15 items passed, 1659 s
    PASS  grid         7 of 7 items passed, 1680 s
    PASS  routing      6 of 6 items passed, 1715 s
    PASS  placement    3 of 3 items passed, 1726 s
    PASS  constrained  26 of 26 items passed, 1771 s
    PASS  clocks       27 of 27 items passed, 1771 s
    PASS  exceptions   3 of 3 items passed, 1771 s
    PASS  sdc          34 of 34 items passed, 1771 s
    PASS  power        5 of 5 items passed, 1789 s
    PASS  lvs          12 of 12 items passed, 1857 s
    PASS  ir           2 of 2 items passed, 1898 s
    PASS  rtl          7 of 7 items passed, 1938 s
    PASS  macros       15 of 15 items passed, 1948 s
    PASS  gatesim      24 of 24 items passed, 1973 s
    PASS  drc          3 of 3 items passed, 2122 s
    PASS  mutants      2 of 2 items passed, 2248 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    figures: bench_steady_start_ns=70592 bench_steady_end_ns=1.2539e+05 bench_dac_msps=230.02 bench_cycles=29909
        synth_cells=21807 die_area_um2=7.406e+06 core_area_um2=7.2811e+06 cell_area_um2=5.5559e+05
        wire_length_um=4.8246e+06 power_mw=105.2 period_ns=8.695 setup_slack_ns=0.21371 hold_slack_ns=0.10904
        timed_endpoints=38532 exceptions=13 excepted_endpoints=468 max_delays_ns=8
    SIGNOFF PASS sefton_erg: 30 passed; not applicable: frozen, rebuilt, faults, record

Project checks
--------------

::

    scan_shift: PASS: echo_partition, 4 chains of 683/685/683/684 flops flushed
    scan_shift: PASS: sefton_erg, 20 chains of
        683/685/683/684/683/685/683/684/683/685/683/684/683/685/683/684/1017/1018/1016/1018 flops flushed
    xprop_sim: PASS: netlist: no control output unknown after reset
    xprop_sim: PASS: rtl, netlist: no control output unknown after reset
    flat_timing: mode   corner  setup_ns  hold_ns  worst setup endpoint / worst hold endpoint
    flat_timing: func   slow       -0.14     0.18  scan_out[5] / u_front_end.in_q0[2]$_DFFE_PP_/D
    flat_timing: func   fast        2.66    -0.04  scan_out[13] / u_front_end.in_q0[2]$_DFFE_PP_/D
    flat_timing: shift  slow        7.48     0.25  u_clock_control.u_tck_reset.stage[1]$_DFF_PN0_/RESET_B /
        u_part2/u_code.u_code_copy.u_macro/A_BIST_DIN[29]
    flat_timing: shift  fast        7.80     0.07  u_clock_control.u_tck_reset.stage[0]$_DFF_PN0_/RESET_B /
        u_part0/u_code.u_code_copy.u_macro/A_BIST_DIN[29]
    flat_timing: bist   slow       -0.14     0.18  scan_out[5] / u_front_end.in_q0[2]$_DFFE_PP_/D
    flat_timing: bist   fast        2.66    -0.04  scan_out[13] / u_front_end.in_q0[2]$_DFFE_PP_/D
    flat_timing: FAIL: negative slack, or a mode that could not be timed; paths in build/checks/flat
    clock_insertion: result slow sinks 14802 insertion 4.556 skew 1.452
    clock_insertion: miss: slow skew 1.452 ns over the cap of 0.7 ns
    clock_insertion: leg slow u_part0 top 1.968 block 1.713
    clock_insertion: leg slow u_part1 top 1.984 block 1.714
    clock_insertion: leg slow u_part2 top 1.967 block 1.712
    clock_insertion: leg slow u_part3 top 1.963 block 1.716
    clock_insertion: result typ sinks 14802 insertion 2.895 skew 0.933
    clock_insertion: miss: typ skew 0.933 ns over the cap of 0.7 ns
    clock_insertion: result fast sinks 14802 insertion 1.952 skew 0.658
    clock_insertion: FAIL: insertion delay or skew over its limit, or a corner not measured
    gating_share: PASS: every level and the whole block at 90% or more
    power_ratio: full     echo_partition-workload                    17.001 mW total,   16.997 mW standard cells
        (dut.u_part0, 2 copies)
    power_ratio: full     echo_partition-workload-u_part1            17.196 mW total,   17.192 mW standard cells
        (dut.u_part1, 2 copies)
    power_ratio: full     sefton_erg-workload                        37.191 mW standard cells, 0.003 mW SRAMs
    power_ratio: full     whole block                               105.588 mW total,  105.571 mW standard cells
    power_ratio: partial  echo_partition-partial                     10.736 mW total,   10.734 mW standard cells
        (dut.u_part0, 2 copies)
    power_ratio: partial  echo_partition-partial-u_part1             10.597 mW total,   10.595 mW standard cells
        (dut.u_part1, 2 copies)
    power_ratio: partial  sefton_erg-partial                         37.108 mW standard cells, 0.003 mW SRAMs
    power_ratio: partial  whole block                                79.777 mW total,   79.768 mW standard cells
    power_ratio: idle     echo_partition-idle                         0.010 mW total,    0.009 mW standard cells
        (dut.u_part0, 2 copies)
    power_ratio: idle     echo_partition-idle-u_part1                 0.010 mW total,    0.009 mW standard cells
        (dut.u_part1, 2 copies)
    power_ratio: idle     sefton_erg-idle                             5.909 mW standard cells, 0.001 mW SRAMs
    power_ratio: idle     whole block                                 5.948 mW total,    5.945 mW standard cells
    power_ratio: partial  top cells 99.8%, partition cells 62.4% of full load
    power_ratio: idle     top cells 15.9%, partition cells 0.1% of full load
    power_ratio: whole block, idle/full, standard cells        5.6% (limit 15%)
    power_ratio: whole block, partial/full, total             75.6% (limit 60%)
    power_ratio: whole block, partial/full, standard cells    75.6% (limit 60%)
    power_ratio: FAIL: partial/full, total 75.6%; partial/full, standard cells 75.6%
    cell_counts: PASS: 122223 cells in all, every planned size within 10%
    bist_sim: PASS: build/flow/sefton_erg/final.v and build/flow/echo_partition/route.v, 12 BIST runs: every SRAM
        passed and each stuck bit was found in its own SRAM
    checks: FAIL: check-flat-timing check-clock check-power
