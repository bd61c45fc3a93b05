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

The figures come from the clock insertion check of ``make checks`` on each layout. The top leg still exceeds its
budget of 2.0 ns, because the trunk alone reaches the element ahead of each partition pin at 2.01 to 2.14 ns
(layout of ``ae420fb``).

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
