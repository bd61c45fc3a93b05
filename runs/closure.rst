Closure of the power plan, the grid and the clock
=================================================

These runs took both levels from the layouts of ``9ed0795`` (top) and ``1d51914`` (partition) to the final layout
of ``fb78ae1``, with the power plan of the specification's Power section in the RTL. Every run used 4 threads and
placement seed 1. Setup is at the slow corner and hold at the fast one, from the flow's own timing on its
extraction unless a sign-off run is named.

Power over the steady state
---------------------------

The power check averaged each whole bench run. Tracking is locked for 51.7% of the workload run and the
partitions are clocked for 60% of it, so full load read 74.2 mW for the block where the locked state with every
target on draws 116.4 mW (top cells 53.28 mW, each partition 15.78 mW, on the layouts of ``9ed0795`` and
``1d51914``). Both levels' sign-off configurations now take power from the bench's ``steady_start_ns`` to its
``steady_end_ns`` figure (``d04290c``), and the bench closes a steady state that lasts to the end of its case,
where it had printed 0. The partial and idle ratios are taken over the same windows.

.. list-table::
   :header-rows: 1

   * - Window, layouts of ``9ed0795`` and ``1d51914``
     - Full load (mW)
     - Partial load
     - Idle, standard cells
   * - whole run (power runs of ``731ca45``)
     - 74.2
     - 88.7%
     - 21.2%
   * - steady state (``d04290c``)
     - 116.4
     - 81.2%
     - 13.6%

The power plan in the layout
----------------------------

The plan's domain gates, input masks and carrier restore (specification, Power plan) were laid out for the first
time at ``fb78ae1``. The power runs of ``make power-runs`` measured each workload on that layout over the same
steady-state windows, with two partition instances each from its own activity.

.. list-table::
   :header-rows: 1

   * - Layout
     - Full load, block (mW)
     - Top cells, full load (mW)
     - Partial load
     - Idle, standard cells
     - Top flops gated
   * - ``9ed0795`` top, ``1d51914`` partition
     - 116.4
     - 53.28
     - 81.2%
     - 13.6%
     - 75.9%
   * - ``fb78ae1``
     - 111.77
     - 48.41
     - 80.1%
     - 5.0%
     - 93.7%

Idle now meets its limit of 15% with room, and the top's own gating share meets 90%. Partial load stays over its
limit of 60%. The four partitions alone draw 65.8% of their full-load power at partial load, because a
partition's shared logic runs for either target, and the top's cells draw 98.9%, because tracking, derotation and
the combiner run for any number of targets. Even a top that drew nothing would leave the block over the limit, so
the miss stays in the pending list.

Static drop and the TopMetal1 straps
------------------------------------

At 116 mW the top's VDD dropped 1.21% at the east edge against its share of 1%. The TopMetal1 straps alone carry
the current from the edge buses towards the middle of the die. Drawn 14 um wide over their 6 um vias and 2 um
clear of the partitions (``8982321``), the same layout dropped 0.88% on VDD and 0.68% on VSS at 119 mW. Straps of
10 um with vias to match blocked the lower layers under every strap, and detailed routing did not converge.

Beside the SRAMs the two rails' straps stand closer than elsewhere, and widening both shorted VDD to VSS on
TopMetal1 at (750.7, 111.5) um in the routing check. A strap is now widened only where it stays 1.8 um from a
partition and from the other rail's widened straps (``99f524e``). 334 of the 339 straps are widened, and no strap
of one rail comes within 1.64 um of the other's.

Clock arrival of the partitions
-------------------------------

The power plan's root gates put most of the top's registers behind two gate levels, and on the first layout
with them the tree clocked those registers up to 0.86 ns after the partitions' SRAMs (flat skew 0.860 ns at slow
against 0.7). A delay cell (sg13g2_dlygate4sd1_1) ahead of each partition's clock pin (``6c9b615``) gave 0.599 ns
on that layout. On the layout of ``ae420fb`` the top's registers came earlier (3.72 to 4.14 ns), the delay cell
took 0.59 to 0.61 ns, and the partitions' sinks came at 4.11 to 4.49 ns, 0.35 ns later than the top's middle.
A buffer (sg13g2_buf_2) in place of the delay cell (``fb78ae1``) centres them.

.. list-table::
   :header-rows: 1

   * - Layout
     - Element at each partition pin
     - Insertion, slow (ns)
     - Skew, slow (ns)
     - Top leg, slow (ns)
   * - ``ae420fb``
     - sg13g2_dlygate4sd1_1
     - 4.489
     - 0.771
     - 2.620 to 2.746
   * - ``fb78ae1``
     - sg13g2_buf_2
     - 4.245
     - 0.522
     - 2.326 to 2.428

The figures come from the clock insertion check of ``make checks`` on each layout. The top leg still exceeded
its budget of 2.0 ns on both, because the trunk alone reached the element ahead of each partition pin at 2.01 to
2.14 ns (layout of ``ae420fb``).

The clock's top leg
-------------------

A trace of the clock from the ``core_clk`` pin on the layout of ``fb78ae1`` showed why the trunk was so slow.
The placer had put the core clock mux and the four partition muxes at the east edge, near the registers that
the combiner clocks, so the clock ran 3 mm east from its pin on the west edge (0.81 ns at the muxes) and 2.3 mm
back west to the gates of the west partitions (1.89 ns at the gate). The top's root gates, fed from the same
mux, came at 2.3 to 2.9 ns, and their registers at 3.7 to 4.25 ns. The specification's Clock tree section puts
the muxes on the trunk, beside the partitions' clock pins.

These runs used the placement of ``fb78ae1``. "Clock stage" figures come from a script that times the clock
stage's database with the slow corner alone on placement parasitics; the others from the clock insertion check
on the final layout.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Top registers, clock stage (ns)
     - Partition pins, clock stage (ns)
     - Result on the final layout
   * - ``fb78ae1``
     - as released
     - 3.47 to 3.68
     - 2.25 to 2.28
     - top leg 2.326 to 2.428, insertion 4.245, skew 0.522
   * - trial of the working tree, not committed
     - muxes and partition gates fixed before global placement
     - 3.55 to 3.69
     - 2.18 to 2.29
     - wire length +7.7%; detailed routing at 76,670 violations after 9 rounds, stopped
   * - the same trial
     - and the tree built with the slow corner alone
     - 2.98 to 3.14
     - 1.60 to 1.66
     - 29,115 violations left after 12 rounds of detailed routing; extraction refused the layout
   * - probe of the clock stage, placement of ``1b9c6fa``
     - muxes and gates moved after placement; tree built with both corners loaded
     - 3.15 to 3.31
     - 1.74 to 1.93
     - not laid out
   * - ``1b9c6fa``
     - muxes and gates moved after placement; tree built with the slow corner alone
     - 3.33 to 3.51
     - 1.89 to 1.96
     - top leg 1.988 to 2.057, insertion 3.972, skew 0.565
   * - ``03737c8``
     - a buf_4 ahead of each partition pin in place of the buf_2
     - 3.33 to 3.51
     - 1.89 to 1.96
     - top leg 1.952 to 2.028, insertion 3.968, skew 0.637
   * - ``6ba131d``
     - the final stage gives each partition branch the same buffer after its gate
     - as above
     - as above
     - top leg 1.950 to 1.970, insertion 3.973, skew 0.642; flat setup +0.11, hold +0.05

With the core clock mux fixed where the two channels cross and each partition's mux and gate beside its clock
pin, the trunk reaches the partitions' muxes at 1.02 to 1.17 ns (layout of ``1b9c6fa``). The tree builder's result
changes with the corners loaded in its session. On the placement of ``1b9c6fa`` with the fast corner loaded as
well, the top's registers came at 3.15 to 3.31 ns and the partition pins at 1.74 to 1.93 ns on the clock stage;
with the slow corner alone, at 3.33 to 3.51 and 1.89 to 1.96 ns. The tree is built with the slow corner alone,
because the top leg has no room for a 0.19 ns spread between the partitions, and timing is repaired at both
corners after it (``clock_tree.tcl``, then ``clock.tcl``). On the placement of ``fb78ae1``, the slow corner alone
gave the later tree (3.89 to 4.04 ns against 3.47 to 3.68 ns), so the corner setting is no gain in itself. The element at the pin also drives the partition's own trunk wire to
its first buffer, so a buf_4 there takes 0.03 to 0.06 ns off the leg. One partition still came 0.07 ns after the
other three, because the tree builder had given its branch a buf_16 after the gate where the others have a buf_8.
Changing that cell at the clock stage kept detailed routing from closing (8 to 25 violations in every round for
39 minutes, in the west strip near the packet decoder), so the final stage makes the change with its other
repairs, and its route closed.

In the clean-checkout ``make signoff`` of ``d9a144d`` the top's electrical check then failed on one net: a scan
hop in the west strip, between repair buffers 635 um apart, had taken 1,719 um of wire in the final route (375 fF
against 300 fF, slew 2.76 ns against 2.51 ns). The final stage now counts slew and load violations on its own
extraction and, where there are any, repairs them and routes again (``034bdde``): 2 violations before, none after,
and the sign-off's electrical check passed. The clock figures stayed the same (clock insertion check in
``make signoff`` at ``034bdde``).

The flat skew now has 0.058 ns of margin and the top leg 0.030 ns. The earliest sinks are the partitions' code
SRAMs (3.33 ns), so moving the partitions earlier would break the skew before the top leg gains more. The
partition leg is 1.63 ns against its 2.6 ns budget.

Last detailed route of the top
------------------------------

After the ECO of a clean-checkout build at ``29d88e8`` the final stage's detailed route stopped after 7 rounds
with 598 violations, and extraction then refused the layout::

    [WARNING DRT-9910] 598 violations are left after 7 rounds; this call does not close the route.
    23 at ( 251.49 1056.03 ) - ( 266.75 1074.46 ): more nets than tracks
    [ERROR RCX-0577] 429 faults of the layout; no parasitics are kept.

A wall-time limit on the route (``3662628``) and trimming fewer clock buffers (``29d88e8``) had not changed this.
The violations lay in the west strip around the packet decoder. The final stage's setup repair had inserted 1,207
buffers there, almost all on ``scan_en`` into the decoder's host-clock registers. The layout constraints time
``scan_en`` against the core clock's mean arrival, which the partitions' delay cells had raised to 4.77 ns, and
the crossing bound of 8 ns into ``host_clk`` then left it under 1 ns for its tree (WNS -1.324 ns on those ends).
Shift mode, where ``tck`` times those paths at 25 MHz, is what the sign-off checks. The layout constraints now
leave that setup to shift mode (``ae420fb``), and the route closed.

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Final detailed route
     - Flow setup, final
     - Flow hold, final
   * - ``29d88e8``
     - clock trim of registers 0.3 ns late
     - 598 violations, extraction failed
     - -1.235 (before the route)
     -
   * - ``ae420fb``
     - ``scan_en`` setup into the host and TAP registers left to shift mode
     - no violation
     - -0.096
     - +0.109
   * - ``fb78ae1``
     - buffer at the partition pins, setup repair on the final extraction
     - no violation
     - +0.170
     - +0.109

On ``ae420fb`` two derotator endpoints were left at -0.10 ns on the flow's extraction, which the flat timing check
reads, while a sign-off run of slack and electrical on that layout passed (setup +0.131 ns, hold +0.109 ns). The
final stage now repairs setup on its extraction whenever the route leaves less than 0.1 ns and routes again.

Carrier restore in the targets
------------------------------

This is the third attempt at the partial-load limit, after the top's gating in synthesis (``d96ce95``) and the
domain gates and carrier phase copy of the power plan (``fb78ae1``). On the layout of ``034bdde`` the combiner's
rotation of the summed echo drew 8.4 mW at full load and the same at partial load. At ``b00cd6a`` each target adds
the carrier's table address to its Doppler table address, the combiner only sums the partitions' echo sums and
saturates them, and the registers that only carried values to their pin cycle go (the combiner's input registers
and two stages of each partition's ``target_sum``). The specification's "Carrier restore" under "Power plan"
describes the change, and the design review lists the cases found in it (20 to 24).

The bench found one fault in the first version. The partition took the carrier address at its boundary with
``trk_valid`` of the same pin cycle, but the address arrives four cycles after the positions of its samples, so at
the loss of lock in ``+test=workload`` the last four locked cycles were turned with a stale phase::

    BENCH FAIL: DAC mismatch in case line 14634: expected ... (i0 942 q0 -1253 ...), seen ... (i0 933 q0 -1258 ...)

The boundary register now takes the address with the positions' valid flag four cycles on. A review of the change
then showed that a single stage of the address on the partition's free clock kept a muted target's adders and
tables switching, so each target stages it on its own gated clock.

Layout
~~~~~~

The partition's new inputs moved its clock pin 27 um along the south edge, the top's clock cells beside the pin
moved with it, and the tree builder gave a different trunk: top legs of 2.26 to 2.43 ns at slow against 2.0 ns,
and a flat skew of 0.939 ns. With the pin fixed where it was, the legs came out 1.75 to 1.94 ns, and the early
south partitions set the skew at 0.848 ns, since their SRAMs are the block's earliest sinks. The top's final stage
now picks the buffer after each partition's root gate and the delay buffer at its pin so that each pin comes
nearest 1.94 ns on the extracted route::

    partition leg: u_part0 1.844 ns -> 1.913 ns with sg13g2_buf_16 and sg13g2_buf_4
    partition leg: u_part1 1.934 ns -> 1.934 ns with sg13g2_buf_8 and sg13g2_buf_4
    partition leg: u_part2 1.753 ns -> 1.887 ns with sg13g2_buf_16 and sg13g2_buf_2
    partition leg: u_part3 1.742 ns -> 1.879 ns with sg13g2_buf_16 and sg13g2_buf_2

In one build the partition's route stage stopped on one gcell over its adjusted capacity by one track, with free
physical tracks. The stage now routes once more with 0.05 less reserve on every layer when that happens. The same
flow at ``f4e2a07``, in a second checkout on this machine, gave back the figures of ``034bdde`` exactly (flat
insertion 3.973 ns, skew 0.642 ns, top legs 1.950 to 1.970 ns), so the flow repeats.

.. list-table::
   :header-rows: 1

   * - Build
     - Top legs, slow (ns)
     - Flat insertion, slow (ns)
     - Flat skew, slow (ns)
   * - ``034bdde``
     - 1.950 to 1.970
     - 3.973
     - 0.642
   * - fold, partition clock pin placed freely
     - 2.260 to 2.427
     - 4.533
     - 0.939
   * - fold, clock pin fixed
     - 1.745 to 1.937
     - 3.991
     - 0.848
   * - ``d9d978e``, legs balanced
     - 1.903 to 1.937
     - 3.999
     - 0.679

Result
~~~~~~

``make signoff SIGNOFF_ARGS=--record`` at ``d9d978e`` gave SIGNOFF PASS for the partition (29 checks) and SIGNOFF
OPEN for the top, whose 29 other checks passed: its mutant check caught 25 of 30, because the proof that the
doppler mutant changes no output ran over its time again, as in the CI runs listed in the pending list. Every own
check passed except the power ratio. The power runs of the same ``make signoff`` measured, at the typical corner
over each run's steady state:

.. list-table::
   :header-rows: 1

   * - Layout
     - Full load, block (mW)
     - Top cells, full load (mW)
     - Partition, full load (mW)
     - Partial load
     - Idle, standard cells
   * - ``034bdde``
     - 111.30
     - 47.94
     - 15.84
     - 80.0%
     - 4.7%
   * - ``d9d978e``
     - 103.78
     - 36.46
     - 16.83
     - 75.8%
     - 5.0%

The top lost 11.5 mW, among it the combiner's 8.4 mW (from 13.94 to 5.50 mW), 2.1 mW of layout repair buffers
and 0.4 mW of clock tree. The four partitions gained 4.0 mW: their targets 6.1 mW, because the tables now follow
the carrier as well as the Doppler phase, less 3.5 mW in ``target_sum``, whose padding stages went. At partial load the top's cells still draw 99.8% of their full-load power
and the partitions 62.8%, so the block stays over the limit of 60%. Other figures of the run, against
``034bdde``: setup slack +0.815 and +0.295 ns (partition, top), hold +0.039 and +0.111 ns, flat setup +0.17 ns and
hold +0.03 ns, standard-cell area 368,492 and 552,340 um2, 124,976 final cells in the block against 132,006.
