Runs
====

One row a run that decided something. WNS and TNS are setup slack at the slow corner in ns, hold at the fast
corner, overflow is global-route overflow, area is the standard-cell area in um2.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - first synthesis, partition ``TARGETS`` = 3
     - ``324fede``
     - synthesis
     - -1.06 (estimate)
     - -122.9 (estimate)
     -
     -
     -
     - 436,671
     - First synthesis and the choice of TARGETS
   * - partition ``TARGETS`` = 2, to GDS
     - ``f75687e``
     - detailed route, GDS, views
     - +0.353
     - 0.000
     - +0.066
     - 0
     - 0
     - 367,872
     - First layout of both levels
   * - top, clock tree and global route
     - ``f75687e``
     - global route
     - -0.572
     - -115.4
     - +0.093
     - 65% of the die
     -
     - 730,819
     - First layout of both levels
   * - top, planned die, synthesis gating the top
     - ``d96ce95``
     - global route
     - -0.45 (estimate)
     -
     -
     - 59% of the die
     -
     -
     - Top layout to GDS
   * - top, 3,220 x 2,300 um, 80 um channels, final ECO
     - ``417949b``
     - final route, GDS
     - +0.281
     - 0.000
     - +0.110
     - none without free tracks
     - 0
     - 662,043
     - Top layout to GDS
   * - top, route trial of the planned boundary at 40 um, run 1 (stand-in partition views)
     - ``6eafb5b`` without the changes of runs 2 and 3 (inputs of ``6b86325``)
     - global route
     - -0.461
     - -0.461
     - +0.100
     - 3,520 edges without free tracks
     -
     - 518,570
     - Top layout to GDS, "Route trial of the planned boundary"
   * - top, route trial, run 2 (buffers at the strip ends)
     - ``6eafb5b`` without the changes of run 3
     - global route
     - -0.163
     - -0.429
     - +0.011
     - 5 gcells in the channels, none without free tracks
     -
     - 527,530
     - Top layout to GDS, "Route trial of the planned boundary"
   * - top, route trial, run 3 (unused TopMetal2 heights blocked)
     - ``6eafb5b``
     - global route
     - -1.041
     - -21.382
     - +0.097
     - 24 gcells in the channels and at the columns, none without free tracks
     -
     - 524,138
     - Top layout to GDS, "Route trial of the planned boundary"
   * - top, route trial, run 4 (runs and stacks drawn before global route)
     - ``7280058``
     - global route
     - -1.032
     - -22.960
     - +0.090
     - 3 gcells in the channels, 40 over the west columns, 2,130 edges without free tracks
     -
     - 526,114
     - Top layout to GDS, "Route trial, drawn runs"
   * - top, route trial, run 5 (drawn runs, drivers' region sized from its cells)
     - ``0c2b54b``
     - global route
     - +0.099
     - 0.000
     - +0.048
     - 3 gcells in the channels, 587 over the west columns, 2,550 edges without free tracks
     -
     - 521,520
     - Top layout to GDS, "Route trial, drawn runs"
   * - top, route trial, run 6 (west strip 341 um, test buffers in the north corner, spreading for routes,
       packet decoder across the north strip)
     - ``1599f62``
     - global route
     - +0.126
     - 0.000
     - +0.100
     - 4 gcells in the channels, 1,167 over the columns, 6,172 edges without free tracks
     -
     - 534,047
     - Top layout to GDS, "Route trial, third attempt"
   * - top, route trial, run 7 (as 6, packet decoder at the west strip's north end)
     - ``741555c``
     - global route
     - +0.278
     - 0.000
     - +0.095
     - 5 gcells at the horizontal channel's west mouth, none over the columns; 4,981 gcells over capacity over the
       whole die (summed overflow 17,873), 4,924 of them in the west strip
     -
     - 522,161
     - Top layout to GDS, "Route trial, third attempt"
   * - top, route trial of the placement plan, run 11 (units along the west strip, regions released after global
       placement)
     - ``e1fcd29``
     - global route
     - -0.263
     - -4.038
     - -0.021
     - 11,426 gcells over capacity over the whole die, none in the channels
     -
     - not taken
     - Top layout to GDS, "Route trial of the placement plan"
   * - top, route trial of the placement plan, run 13 (units over the whole west strip, derotator in the south
       strip)
     - ``20ebaf0``
     - global route
     - -0.408
     - -1.429
     - +0.029
     - 16,205 gcells over capacity over the whole die, 57 in the horizontal channel's west half
     -
     - not taken
     - Top layout to GDS, "Route trial of the placement plan"
   * - top, route trial of the placement plan, run 16 (hub in the south strip's west part, SRAMs moved east)
     - ``76720b2``
     - detailed route
     - +0.548
     - 0.000
     - +0.101
     - 228 gcells over capacity over the whole die after global route, none in the channels
     - 0
     - not taken
     - Top layout to GDS, "Route trial of the placement plan"
   * - partition, whole sign-off
     - ``ebc87d2``
     - sign-off
     - +0.581
     - 0.000
     - +0.036
     -
     - 0
     - 367,871
     - ``signoff.csv``, written by ``signoff run --record``
   * - partition, kit's cut resistances and corner SPEFs, whole sign-off
     - ``a73a274``
     - sign-off
     - +0.800
     - 0.000
     - +0.039
     -
     - 0
     - 370,002
     - Extraction, edge buses and the top's DRC
   * - top, edge buses, whole sign-off
     - ``0c4654e``
     - sign-off, FAIL on DRC (TM2.bR)
     - +0.360
     - 0.000
     - +0.110
     -
     - 12 markers
     - 669,800
     - Extraction, edge buses and the top's DRC
   * - top, blockages along the buses, whole sign-off
     - ``9167833``
     - sign-off, FAIL on port skew
     - +0.455
     - 0.000
     - +0.111
     -
     - 0
     - 661,732
     - Extraction, edge buses and the top's DRC
   * - partition, bench SRAM models, whole sign-off
     - ``1d51914``
     - SIGNOFF PASS
     - +0.800
     - 0.000
     - +0.039
     -
     - 0
     - 370,002
     - ``signoff.csv``, ``signoff_excerpts.rst``
   * - top, late clock chains shortened twice, whole sign-off
     - ``9ed0795``
     - SIGNOFF PASS
     - +0.455
     - 0.000
     - +0.108
     - none without free tracks
     - 0
     - 661,640
     - ``signoff.csv``, ``signoff_excerpts.rst``
   * - top, clean-checkout build, clock trim 0.3 ns, final ECO
     - ``29d88e8``
     - final route, 598 violations, extraction refused
     - -1.235 (before the route)
     - -274.4 (before the route)
     -
     - congestion in the west strip
     - 598
     -
     - Closure of the power plan, the grid and the clock
   * - top, ``scan_en`` setup into host and TAP registers left to shift mode
     - ``ae420fb``
     - final route, GDS
     - -0.096
     - -0.113
     - +0.109
     -
     - 0
     -
     - Closure of the power plan, the grid and the clock
   * - top, buffer at the partition clock pins, final setup repair on the extraction
     - ``fb78ae1``
     - final route, GDS
     - +0.170
     - 0.000
     - +0.109
     -
     - 0
     -
     - Closure of the power plan, the grid and the clock
   * - partition, ``make signoff`` in a clean checkout
     - ``674c2e6``
     - SIGNOFF PASS
     - +0.650
     - 0.000
     - +0.058
     -
     - 0
     - 371,030
     - ``signoff.csv``, ``signoff_excerpts.rst``
   * - top, ``make signoff`` in a clean checkout
     - ``674c2e6``
     - SIGNOFF PASS; own checks fail on the clock's top leg and partial-load power
     - +0.282
     - 0.000
     - +0.109
     -
     - 0
     - 645,690
     - ``signoff.csv``, ``signoff_excerpts.rst``, ``release.rst``
   * - both levels, ``signoff run --release`` after ``make handoff``
     - ``674c2e6``
     - partition SIGNOFF PASS; top SIGNOFF FAIL on mutants alone (25 of 30)
     - +0.650, +0.282
     - 0.000
     - +0.058, +0.109
     -
     - 0
     -
     - ``release.rst``
   * - top, clock muxes fixed before global placement (working tree, not committed)
     - after ``1a1138f``
     - detailed route, stopped at 76,670 violations
     -
     -
     -
     - wire length +7.7%
     - 76,670
     -
     - Closure of the power plan, the grid and the clock
   * - top, clock muxes and partition gates moved after placement, tree at the slow corner alone
     - ``1b9c6fa``
     - final route, GDS
     - +0.287
     - 0.000
     - +0.110
     -
     - 0
     -
     - Closure of the power plan, the grid and the clock
   * - top, buf_4 at the partition clock pins
     - ``03737c8``
     - final route, GDS
     - +0.148
     - 0.000
     - +0.110
     -
     - 0
     -
     - Closure of the power plan, the grid and the clock
   * - top, same buffer on each partition branch in the final stage
     - ``6ba131d``
     - final route
     - +0.106
     - 0.000
     - +0.110
     -
     - 0
     -
     - Closure of the power plan, the grid and the clock
   * - both levels, ``make signoff`` in a clean checkout
     - ``8fddbbe`` to ``d9a144d``
     - partition SIGNOFF PASS; top stopped after its electrical check failed on one scan net (375 fF against 300)
     - +0.650, +0.106 (flow)
     - 0.000
     - +0.058, +0.110 (flow)
     -
     - 0
     -
     - Closure of the power plan, the grid and the clock
   * - both levels, ``make signoff`` in the same checkout after the final stage's slew and load repair
     - ``034bdde``
     - SIGNOFF PASS at both levels; the project's checks fail on partial-load power alone
     - +0.650, +0.242
     - 0.000
     - +0.058, +0.111
     -
     - 0
     - 371,030, 641,543
     - ``signoff.csv``, ``signoff_excerpts.rst``
   * - top, ``signoff run --release`` after ``make handoff``
     - ``034bdde``
     - SIGNOFF PASS, 31 checks
     - +0.242
     - 0.000
     - +0.111
     -
     - 0
     -
     - ``release.rst``
   * - both levels, the kit's extra decks and density by hand (``--only drc``)
     - ``034bdde``
     - main rules and every extra deck that ended clean; the top's LU.c deck stopped at 180 minutes; density
       under the kit's minimum on every layer but GatPoly (no fill)
     -
     -
     -
     -
     - 0
     -
     - Extraction, edge buses and the top's DRC
   * - both levels, hand-off views check (``make check-views``) on the hand-off of release 1.1, then in
       ``make handoff`` in the same checkout
     - ``fb99024``, ``9b3c759``
     - PASS at both levels in each; the self-test's three damaged views each failed
     -
     -
     -
     -
     -
     -
     - integration notes, "Hand-off views"
   * - both levels at ``f4e2a07`` (the design of ``034bdde``) rebuilt to GDS in a second checkout, as a reference
       for the carrier fold
     - ``f4e2a07``
     - GDS; clock insertion check as in ``make signoff`` at ``034bdde`` (insertion 3.973 ns, skew 0.642 ns,
       top legs 1.950 to 1.970 ns)
     - +0.172, +0.110 (flow)
     - 0.000
     - +0.048, +0.110 (flow)
     - 0
     -
     -
     - Carrier restore in the targets
   * - both levels with the carrier fold, first build (working tree)
     - before ``b00cd6a``
     - GDS; not checked further, since a muted target's tables still followed the carrier address
     - +0.327, +0.221 (flow)
     - 0.000
     - +0.058, +0.065 (flow)
     - 0
     -
     -
     - Carrier restore in the targets
   * - both levels with each target's own carrier stage (working tree)
     - before ``b00cd6a``
     - partition route stopped on one gcell over its adjusted capacity; with 0.05 of the reserve given back,
       GDS; clock insertion check failed (top legs 2.26 to 2.43 ns, skew 0.939 ns)
     - +0.197, +0.158 (flow)
     - 0.000
     - +0.049, +0.091 (flow)
     - 1, then 0
     -
     -
     - Carrier restore in the targets
   * - both levels with the partition's clock pin fixed where it was (working tree)
     - before ``d9d978e``
     - GDS; clock insertion check failed on skew alone (0.848 ns, top legs 1.745 to 1.937 ns)
     - +0.216, +0.182 (flow)
     - 0.000
     - +0.031, +0.110 (flow)
     - 0
     -
     -
     - Carrier restore in the targets
   * - top with the partition legs balanced in its final stage
     - ``d9d978e``
     - GDS; clock insertion check passed (insertion 3.999 ns, skew 0.679 ns, top legs 1.903 to 1.937 ns)
     - +0.171 (flow)
     - 0.000
     - +0.110 (flow)
     - 0
     -
     -
     - Carrier restore in the targets
   * - both levels, ``make signoff SIGNOFF_ARGS=--record`` in the checkout of the work
     - ``d9d978e``
     - partition SIGNOFF PASS; top SIGNOFF OPEN on its mutant check alone (25 of 30, the pending row's proof time);
       the project's checks fail on partial-load power alone (75.8%)
     - +0.815, +0.295
     - 0.000
     - +0.039, +0.111
     -
     - 0
     - 368,492, 552,340
     - ``signoff.csv``, ``signoff_excerpts.rst``, Carrier restore in the targets
   * - top, mutant check alone after ``make signoff`` (``--only lock,design,bench,coverage,mutants``)
     - ``d9d978e``
     - mutants open again, 25 of 30
     -
     -
     -
     -
     -
     -
     - ``mutants.rst``
   * - both levels, ``make handoff`` with its views check, in the checkout of the work
     - ``0b9e704`` (layouts of ``d9d978e``)
     - views written; PASS at both levels
     -
     -
     -
     -
     -
     -
     - integration notes, "Hand-off views"
   * - both levels, ``make signoff SIGNOFF_ARGS=--record`` in a clean checkout from an empty ``build/``
     - ``ba70d43`` (layouts of ``d9d978e``)
     - the same as the run at ``d9d978e``: partition SIGNOFF PASS, top SIGNOFF OPEN on its mutant check alone,
       checks fail on partial-load power alone; the same DEF files and recorded figures
     - +0.815, +0.295
     - 0.000
     - +0.039, +0.111
     -
     - 0
     - 368,492, 552,340
     - ``signoff.csv`` (unchanged by the run)
   * - both levels, the kit's extra decks and density by hand (``--only drc``) again
     - ``c4fbe46`` (layouts of ``d9d978e``)
     - partition: main rules and extra rules clean, density under the kit's minimum on every layer but GatPoly
       (no fill); top: no deck ended, its runs stopped by lack of memory and from outside
     -
     -
     -
     -
     - 0 in the partition; top unchecked
     -
     - Extraction, edge buses and the top's DRC
   * - both levels, mutant checks alone after the gate checks (``--only lock,design,bench,coverage,mutants``)
     - ``62dd685``
     - partition 28 of 30 and 17 of 20; top 26 of 30 and 16 of 20 with the ``doppler`` mutant undecided
     -
     -
     -
     -
     -
     -
     - ``mutants.rst``, "Gate checks"
   * - top, mutant check alone
     - ``83bdc66``, ``04ed49c``
     - 26 of 30 and 16 of 20 in both, with the ``doppler`` mutant undecided (661 s and 659 s)
     -
     -
     -
     -
     -
     -
     - ``mutants.rst``
   * - both levels, ``make signoff SIGNOFF_ARGS=--record`` in a clean checkout from an empty ``build/``
     - ``04ed49c`` (release 1.2, layouts of ``d9d978e``)
     - partition SIGNOFF PASS (29 checks); top SIGNOFF PASS (30 checks, mutants 26 of 30 with the ``doppler``
       mutant undecided); checks fail on partial-load power alone (75.8%); the same DEF files and recorded figures
     - +0.815, +0.295
     - 0.000
     - +0.039, +0.111
     -
     - 0
     - 368,492, 552,340
     - ``release.rst``, ``signoff_excerpts.rst``
   * - both levels, ``make handoff`` and ``make release`` in the same checkout
     - ``04ed49c``
     - views written and checked at both levels; release runs SIGNOFF PASS, partition 30 checks, top 31
     - +0.815, +0.295
     - 0.000
     - +0.039, +0.111
     -
     - 0
     - 368,492, 552,340
     - ``release.rst``
   * - both levels, ``.ci/run`` in a clean clone with an empty home
     - ``04ed49c``
     - pass in 7 minutes; mutants partition 28 of 30, top 26 of 30 with the ``doppler`` mutant undecided
     -
     -
     -
     -
     -
     -
     - ``release.rst``
   * - top, layout repair buffers counted by repair from each stage's DEF (``scripts/repair_buffers``)
     - ``04ed49c`` and route trial runs 5 to 7
     - 10,103 final repair cells for 6.006 mW; the trial's run 7 had 14% fewer at global route
     -
     -
     -
     -
     -
     -
     - Top layout to GDS, "Layout repair buffers"
   * - both levels, the kit's extra decks and density by hand (``--only drc``) on the GDS files of release 1.2;
       the stricter antenna deck on the top's
     - ``04ed49c`` (layouts of ``d9d978e``)
     - main rules and all six extra decks clean at both levels (the top's LU.c deck 11,708 s); density under the
       kit's minimum on every layer but GatPoly (no fill); antenna clean
     -
     -
     -
     -
     - 0 but density (32 partition, 198 top markers)
     -
     - Extraction, edge buses and the top's DRC, "The extra decks and density at release 1.2"
   * - both levels, mended RTL, ``make signoff SIGNOFF_ARGS=--record`` from an empty ``build/``
     - ``1187d5f``
     - both levels to GDS; partition sign-off stopped on gatesim alone (a random start left the host side
       unreset in the bench)
     - +0.790 (sign-off), +0.111 (top, flow)
     - 0.000
     - +0.041 (sign-off), +0.013 (top, flow)
     -
     - 0
     - 366,620, 548,979
     - ``port_defects.rst``
   * - both levels, the sign-off again on the same layouts after the bench's reset fix, with the top's antenna
       repair in its final stage
     - ``bd15b3d`` (partition), ``0c59412`` (top)
     - partition SIGNOFF PASS (29 checks); top SIGNOFF PASS (30 checks); checks pass but partial-load power
     - +0.790, +0.439
     - 0.000
     - +0.041, +0.110
     -
     - 0
     - 366,620, 548,979
     - ``port_defects.rst``, ``signoff_excerpts.rst``
   * - both levels, ``.ci/run`` in a clean clone with an empty home
     - ``bd15b3d``
     - pass in 26 minutes on a machine busy with the sign-off
     -
     -
     -
     -
     -
     -
     - ``port_defects.rst``
   * - top, stop mend's first netlist, the tree builder's trunk
     - ``27f24eb``
     - final stage stopped: no branch cells keep the top leg within 1.96 ns (legs 2.17 to 2.37 ns)
     - -2.377 (route)
     - -33.2
     - +0.029
     -
     -
     -
     - ``tracking_stop.rst``
   * - top, stop mend's second netlist, hand-built trunk, ``buf_16`` feeding the domain root gates, delay gates at
       the partition pins, violation nets routed again first
     - ``c27e0e7`` with those scripts, not committed
     - GDS; flat skew 1.264 ns at slow
     - -0.612 (flow)
     - -0.612
     - +0.109
     -
     - 0
     -
     - ``tracking_stop.rst``
   * - as above, and each inferred clock gate moved to the middle of its registers
     - ``c27e0e7`` with those scripts, not committed
     - GDS; flat skew 1.531 ns at slow after the detailed route
     - -1.106 (flow)
     - -4.695
     - +0.105
     -
     - 0
     -
     - ``tracking_stop.rst``
   * - top, hand-built trunk and delay gates only
     - ``a42763f``
     - GDS; top sign-off failed on its port skew alone (0.906 ns against 0.5 ns); flat skew 1.452 ns
     - +0.213 (sign-off)
     - 0.000
     - +0.100 (sign-off)
     -
     - 0
     - 554,690
     - ``tracking_stop.rst``
   * - top, as above with a delay gate ahead of each port register clocked over 0.4 ns early
     - ``a3d6f71``
     - SIGNOFF PASS (30 checks); checks fail on flat skew and flat timing, and on partial-load power
     - +0.214
     - 0.000
     - +0.109
     -
     - 0
     - 555,590
     - ``tracking_stop.rst``, ``signoff_excerpts.rst``
   * - partition, the sign-off of the unchanged layout of ``1187d5f`` with the bench of the stop mend
     - ``73a4879``
     - SIGNOFF PASS (29 checks)
     - +0.790
     - 0.000
     - +0.041
     -
     - 0
     - 366,620
     - ``tracking_stop.rst``, ``signoff_excerpts.rst``
   * - both levels, ``.ci/run`` in a clean clone with an empty home
     - ``a3d6f71``
     - pass in 22 minutes on a machine busy with the sign-off
     -
     -
     -
     -
     -
     -
     - ``tracking_stop.rst``
   * - top, whole-correction netlist, clock nets of 200, 400 or 800 um or more on TopMetal1 and TopMetal2, with
       the tree's double-spacing rule
     - ``82c18e8`` with ``20e236d``'s scripts and those settings, not committed
     - detailed route stopped with 1,388, 507 and 118 faults
     - -0.510 to +0.237 (groute)
     -
     -
     -
     - 118 to 1,388
     -
     - ``tracking_stop.rst``
   * - top, nets of 400 um or more on TopMetal1 and TopMetal2 without the rule
     - ``20e236d``
     - final route left 55 faults on TopMetal2
     - -0.837 (route)
     - -11.9
     - +0.015
     -
     - 55
     -
     - ``tracking_stop.rst``
   * - top, nets of 400 um or more on Metal5, TopMetal1 and TopMetal2 without the rule
     - ``20e236d`` with that setting, not committed
     - GDS; flat skew 0.654 ns at slow
     - +0.151 (flow)
     - 0.000
     - +0.100
     -
     - 0
     -
     - ``tracking_stop.rst``
   * - top, nets of 800 um or more on Metal5, TopMetal1 and TopMetal2 without the rule
     - ``98e9311``
     - SIGNOFF PASS (30 checks); checks pass but for partial-load power; flat skew 0.607 ns at slow
     - +0.274
     - 0.000
     - +0.072
     -
     - 0
     - 563,063
     - ``tracking_stop.rst``, ``signoff_excerpts.rst``
   * - partition, the sign-off of the unchanged layout of ``1187d5f`` with the bench of the whole-correction mend
     - ``20e236d``
     - SIGNOFF PASS (29 checks)
     - +0.790
     - 0.000
     - +0.041
     -
     - 0
     - 366,618
     - ``tracking_stop.rst``, ``signoff_excerpts.rst``
   * - partition, the period monitor's mend (a fall without a wrap is no period start), from an empty build
     - ``ec95364`` (sign-off at ``629e91e``)
     - SIGNOFF PASS (29 checks)
     - +0.617
     - 0.000
     - +0.063
     -
     - 0
     - 366,079
     - ``step_fetch.rst``, ``position_fall.rst``, ``signoff_excerpts.rst``
   * - top, the frame stepper's and the check result's mends, with the new partition's views, from an empty build
     - ``ec95364`` (sign-off at ``629e91e``)
     - SIGNOFF PASS (30 checks); checks pass but for partial-load power; flat skew 0.620 ns at slow
     - +0.210
     - 0.000
     - +0.109
     -
     - 0
     - 558,115
     - ``step_fetch.rst``, ``signoff_excerpts.rst``
