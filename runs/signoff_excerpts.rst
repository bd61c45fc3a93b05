Sign-off report excerpts
========================

..
   Excerpts copied from the output of the sign-off runs on the layouts of ec95364; rerun those commands for the
   whole output.

Short excerpts of the sign-off of the layouts of ``ec95364``, which ``make`` built from an empty ``build/``: the
partition's and the top's ``signoff run --record`` at ``629e91e``, and ``make checks`` with the power runs on those
layouts (``runs/step_fetch.rst``). The lines are given as the sign-off command and the project's checks printed
them, with long lines wrapped and notes left out. Each run's notes and items are in its report, which ``signoff
run`` writes under ``build/signoff/``. ``--record`` wrote the figures to ``runs/signoff.csv``.

Partition
---------

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  size         2 of 2 items passed, 3 s
    PASS  design       14 of 14 items passed, 5 s
    PASS  structure    6 of 6 items passed, 11 s
    PASS  crossings    6 of 6 items passed, 27 s
    PASS  antenna      1 of 1 items passed, 32 s
    PASS  placement    3 of 3 items passed, 712 s
    PASS  grid         7 of 7 items passed, 810 s
    PASS  routing      6 of 6 items passed, 848 s
    PASS  equiv        6 of 6 items passed, 848 s
    PASS  bench        15 of 15 items passed, 861 s
    PASS  coverage     3 of 3 items passed, 879 s
    PASS  parasitics   3 of 3 items passed, 944 s
    PASS  electrical   28 of 28 items passed, 946 s
    PASS  slack        63 of 63 items passed, 947 s
    PASS  corners      15 of 15 items passed, 947 s
    PASS  lvs          11 of 11 items passed, 987 s
    PASS  macros       11 of 11 items passed, 1002 s
    PASS  clocks       15 of 15 items passed, 1053 s
    PASS  exceptions   3 of 3 items passed, 1053 s
    PASS  constrained  26 of 26 items passed, 1053 s
    PASS  sdc          29 of 29 items passed, 1053 s
    PASS  rtl          7 of 7 items passed, 1137 s
    PASS  mutants      2 of 2 items passed, 1256 s
    PASS  power        3 of 3 items passed, 1503 s
    PASS  ir           2 of 2 items passed, 1538 s
    PASS  gatesim      24 of 24 items passed, 1683 s
    PASS  drc          3 of 3 items passed, 2217 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: bench_steady_start_ns=70592 bench_steady_end_ns=1.2539e+05 bench_dac_msps=230.02 bench_cycles=29909
        synth_cells=18726 die_area_um2=1.1616e+06 core_area_um2=1.1104e+06 cell_area_um2=3.6608e+05
        wire_length_um=1.4156e+06 power_mw=16.511 period_ns=8.695 setup_slack_ns=0.6174 hold_slack_ns=0.062805
        timed_endpoints=23871 exceptions=11 excepted_endpoints=0
    SIGNOFF PASS echo_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Top
---

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 5 s
    PASS  structure    7 of 7 items passed, 29 s
    PASS  equiv        6 of 6 items passed, 894 s
    PASS  antenna      1 of 1 items passed, 894 s
    PASS  placement    3 of 3 items passed, 908 s
    PASS  bench        17 of 17 items passed, 909 s
    PASS  grid         7 of 7 items passed, 936 s
    PASS  parasitics   3 of 3 items passed, 1018 s
    PASS  electrical   28 of 28 items passed, 1026 s
    PASS  crossings    16 of 16 items passed, 1029 s
    PASS  slack        72 of 72 items passed, 1032 s
    PASS  corners      15 of 15 items passed, 1040 s
    PASS  routing      6 of 6 items passed, 1176 s
    PASS  coverage     3 of 3 items passed, 1179 s
    PASS  clocks       27 of 27 items passed, 1196 s
    PASS  constrained  26 of 26 items passed, 1197 s
    PASS  exceptions   3 of 3 items passed, 1197 s
    PASS  sdc          34 of 34 items passed, 1197 s
    PASS  rtl          7 of 7 items passed, 1456 s
    PASS  lvs          12 of 12 items passed, 1522 s
    PASS  macros       15 of 15 items passed, 1552 s
    PASS  power        5 of 5 items passed, 1720 s
    PASS  drc          3 of 3 items passed, 1760 s
    PASS  mutants      2 of 2 items passed, 1773 s
    PASS  gatesim      24 of 24 items passed, 1792 s
    PASS  ir           2 of 2 items passed, 1842 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    figures: bench_steady_start_ns=70592 bench_steady_end_ns=1.2539e+05 bench_dac_msps=230.02 bench_cycles=29909
        synth_cells=21790 die_area_um2=7.406e+06 core_area_um2=7.2811e+06 cell_area_um2=5.5811e+05
        wire_length_um=5.3439e+06 power_mw=103.78 period_ns=8.695 setup_slack_ns=0.2097 hold_slack_ns=0.10936
        timed_endpoints=38556 exceptions=13 excepted_endpoints=468 max_delays_ns=8
    SIGNOFF PASS sefton_erg: 30 passed; not applicable: frozen, rebuilt, faults, record

Project checks
--------------

::

    scan_shift: PASS: echo_partition, 4 chains of 684/684/682/685 flops flushed
    scan_shift: PASS: sefton_erg, 20 chains of
        684/684/682/685/684/684/682/685/684/684/682/685/684/684/682/685/1018/1018/1018/1017 flops flushed
    xprop_sim: PASS: netlist: no control output unknown after reset
    xprop_sim: PASS: rtl, netlist: no control output unknown after reset
    flat_timing: mode   corner  setup_ns  hold_ns  worst setup endpoint / worst hold endpoint
    flat_timing: func   slow        0.14     0.17  u_code_writer.u_master_code.rdata[11]$_DFFE_PP_/D /
        u_part1/u_sequencer.u_frame_table.u_macro/A_DIN[46]
    flat_timing: func   fast        2.73     0.05  u_part2/u_sequencer.reading$_DFFE_PN0P_/SCD /
        u_part0/u_sequencer.u_frame_table.u_macro/A_ADDR[6]
    flat_timing: shift  slow        7.16     0.23  u_clock_control.u_tck_reset.stage[1]$_DFF_PN0_/RESET_B /
        u_part0/u_code.u_code_copy.u_macro/A_BIST_DIN[31]
    flat_timing: shift  fast        7.67     0.05  u_clock_control.u_tck_reset.stage[1]$_DFF_PN0_/RESET_B /
        u_part0/u_sequencer.u_frame_table.u_macro/A_BIST_ADDR[6]
    flat_timing: bist   slow        0.14     0.17  u_code_writer.u_master_code.rdata[11]$_DFFE_PP_/D /
        u_part1/u_sequencer.u_frame_table.u_macro/A_DIN[46]
    flat_timing: bist   fast        2.73     0.05  u_part2/u_sequencer.reading$_DFFE_PN0P_/SCD /
        u_part0/u_sequencer.u_frame_table.u_macro/A_ADDR[6]
    flat_timing: PASS: every mode and corner meets setup and hold
    clock_insertion: result slow sinks 14804 insertion 3.763 skew 0.620
    clock_insertion: leg slow u_part0 top 1.945 block 1.705
    clock_insertion: leg slow u_part1 top 1.892 block 1.707
    clock_insertion: leg slow u_part2 top 1.878 block 1.704
    clock_insertion: leg slow u_part3 top 1.866 block 1.706
    clock_insertion: result typ sinks 14804 insertion 2.340 skew 0.399
    clock_insertion: result fast sinks 14804 insertion 1.550 skew 0.283
    clock_insertion: PASS: insertion delay within 5.1 ns and skew within 0.7 ns at every corner
    gating_share: PASS: every level and the whole block at 90% or more
    power_ratio: full     echo_partition-workload                    16.511 mW total,   16.507 mW standard cells
        (dut.u_part0, 2 copies)
    power_ratio: full     echo_partition-workload-u_part1            16.706 mW total,   16.702 mW standard cells
        (dut.u_part1, 2 copies)
    power_ratio: full     sefton_erg-workload                        37.728 mW standard cells, 0.003 mW SRAMs
    power_ratio: full     whole block                               104.167 mW total,  104.147 mW standard cells
    power_ratio: partial  echo_partition-partial                     10.338 mW total,   10.336 mW standard cells
        (dut.u_part0, 2 copies)
    power_ratio: partial  echo_partition-partial-u_part1             10.426 mW total,   10.424 mW standard cells
        (dut.u_part1, 2 copies)
    power_ratio: partial  sefton_erg-partial                         37.636 mW standard cells, 0.003 mW SRAMs
    power_ratio: partial  whole block                                79.166 mW total,   79.155 mW standard cells
    power_ratio: idle     echo_partition-idle                         0.010 mW total,    0.009 mW standard cells
        (dut.u_part0, 2 copies)
    power_ratio: idle     echo_partition-idle-u_part1                 0.010 mW total,    0.009 mW standard cells
        (dut.u_part1, 2 copies)
    power_ratio: idle     sefton_erg-idle                             5.666 mW standard cells, 0.001 mW SRAMs
    power_ratio: idle     whole block                                 5.705 mW total,    5.702 mW standard cells
    power_ratio: partial  top cells 99.8%, partition cells 62.5% of full load
    power_ratio: idle     top cells 15.0%, partition cells 0.1% of full load
    power_ratio: whole block, idle/full, standard cells        5.5% (limit 15%)
    power_ratio: whole block, partial/full, total             76.0% (limit 60%)
    power_ratio: whole block, partial/full, standard cells    76.0% (limit 60%)
    power_ratio: FAIL: partial/full, total 76.0%; partial/full, standard cells 76.0%
    cell_counts: PASS: 124266 cells in all, every planned size within 10%
    bist_sim: PASS: build/flow/sefton_erg/final.v and build/flow/echo_partition/route.v, 12 BIST runs: every SRAM
        passed and each stuck bit was found in its own SRAM
    checks: FAIL: check-power
