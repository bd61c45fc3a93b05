First layout of both levels
===========================

The partition (``TARGETS`` = 2) was taken from synthesis to GDS and its views, and the top through the
clock tree to global routing, with the flow at commit ``f75687e``. Every run used 4 threads and placement
seed 1. Setup is at the slow corner and hold at the fast one, both with 5% derates and the flow constraints,
in which ``scan_en`` is free.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells (logic)
     - Registers
     - Behind clock gates
     - Place
     - Clock tree (hold)
     - Global route (hold)
     - Route (hold)
   * - ``echo_partition``
     - 18,781 (18,243)
     - 2,805
     - 99.4%
     - +0.358
     - +0.324 (+0.100)
     - +0.356 (+0.100)
     - +0.353 (+0.066)
   * - ``sefton_erg``
     - 37,538 (35,804)
     - 4,803
     - 4.2%
     - +0.536
     - +0.356 (+0.100)
     - -0.572 (+0.093)
     - not started

The routed partition has no router or antenna violation. With its sign-off configuration's layout files,
the checks slack, clocks, electrical, placement, grid, macros, antenna, routing, drc and lvs pass on it (setup
+0.581 ns, hold +0.036 ns over all modes and corners). The first GDS failed lvs with 22,565 shorts and 268
unlabelled pins: the merge had read the cells' layouts through the DEF reader's layer map, which drops their
labels, and two SRAMs from the platform's folder, whose files differ from the kit's. The merge now reads the
kit's files as drawn. Its tree reaches the registers
1.42 to 1.63 ns after the clock pin and the SRAMs at 0.56 ns. The top's tree reaches the partitions' clock
pins at 0.76 ns and its own registers at 1.71 to 3.28 ns.

Placed slack of each mode, before the clock tree:

.. list-table::
   :header-rows: 1

   * - Level
     - func
     - shift
     - bist
   * - ``echo_partition``
     - +0.679
     - +23.157
     - +0.679
   * - ``sefton_erg``
     - +0.536
     - +0.422
     - +0.536

Scan at the top
---------------

The top's flops hang on six clock roots: the core and host clock muxes and the muxes of the four partition
clock controls, whose three enable registers each form a tree of their own. The stitch stopped on
``6 clock roots ... for 4 chains``. The roots are now stitched one after another, and a lockup latch
(``scan_lockup_*``, ``sg13g2_dllrq_1`` with ``RESET_B`` tied high) clocked by the root that a chain leaves
holds its data for half a cycle where the chain changes root. The last chain takes the core root's tail, the
host root and the four small roots, with five latches. Rings of flops that feed only each other were dropped
from the chains before, six of them at the top.

The chains are longer than the 700 flops of the plan, so the floorplan check fails on them:

.. list-table::
   :header-rows: 1

   * - Level
     - Scan flops
     - Chains
     - Longest
   * - ``echo_partition``
     - 2,805
     - 4
     - 702
   * - ``sefton_erg``
     - 4,745
     - 4
     - 1,187

Clock gating at the top
-----------------------

Synthesis gated 373 enables in the partition but none at the top (``0 clock gates for 0 bits``). Each top
register's clock passes a clock mux selected by ``test_mode``, and its asynchronous reset passes the reset
synchronizer's bypass, also selected by ``test_mode``. Synthesis treats a register that one input reaches by
both ways as one that may see a pulse, and keeps its enable multiplexer. No constraint changed it: case
analysis on ``test_mode`` or on the mux selects, input delays on ``test_mode`` and the resets, paths timed
through reset pins, generated clocks on the mux outputs and kept hierarchy each left 0 gates. With the bypass
alone taken out of a copy of ``reset_sync``, the top infers 640 gates for 3,604 bits, and has 30,823 cells in
place of 37,538.

.. list-table::
   :header-rows: 1

   * - Top RTL
     - Gates
     - Flops behind gates
     - Whole block
   * - as committed
     - 5 (written in the RTL)
     - 200 of 4,803 (4.2%)
     - 70.8%
   * - reset synchronizer without bypass
     - 645
     - 3,646 of 4,804 (75.9%)
     - 92.3%

Without the bypass, 1,158 top registers stay ungated, most of them because their RTL holds no enable:

.. list-table::
   :header-rows: 1

   * - Unit
     - Ungated
     - Registers
   * - ``combiner``
     - 647 of 1,190
     - carrier phase delay line ``u_phase_delay.line0``, ``line1`` (260), partition inputs ``in_i0`` to
       ``in_q1`` (256), rotation factors ``factor_*`` (76), sine and cosine of ``u_sincos0``, ``u_sincos1``
       (48)
   * - ``packet_decoder``
     - 244 of 835
     - ``u_host_interface.in_data``, ``sts_tdata`` (74), ``u_partition_bus.reg_wdata`` and address (60),
       ``u_parser.response_data`` (32)
   * - ``track_loop``
     - 97 of 1,242
     - ``periods`` (32), ``u_chip_decision.history`` (16)
   * - ``front_end``
     - 95 of 120
     - input registers and detector sums, which run in idle by design

Placement and the core reset
----------------------------

The first top placement missed by 0.77 ns on the core reset to the partitions' ``rst_n``: repair had strung
the reset, which spans the die, into a chain of 28 buffers (5.7 ns). Planning every net's buffers anew
(``repair_design -pre_placement``) met it. A reset tree of one buffer a 250 um tile did not help and was
dropped.

Global route of the top
-----------------------

The top does not route. Its global route leaves 65% of the die over capacity, up to 858% of a gcell near the
west end of the horizontal channel (201.6, 1108.8 um). The partitions' abstracts block Metal1 to TopMetal1,
so over 74% of the die only TopMetal2 runs, one horizontal track a gcell beside the supply straps, and no
vertical layer at all. Abstracts with the partitions' shapes alone (no blocked layers) gave 64%, and global
route adjustments of 0.15 on every layer 28%. The top logic is 2.6 times the planned 14,500 cells, in strips
of 60 to 260 um. The detailed route refuses any global route with a gcell over capacity.

Its 717,000 um2 of cells fill the west strip to 69% of its area, the south strip beside the SRAMs to 57% and
the east strip to 52%. A trial die of 3,280 x 2,343 um (west strip 400 um, east 200, south 360, north 183,
aspect 1.40) left 26% of the die over capacity at its first global route, against 59% for the planned die at
the same step, with the worst gcells at the partitions' input edges beside the horizontal channel.

Not checked
-----------

Flat timing and skew across both levels, the top's hold in shift at the fast corner after the tree (-0.055 ns
on two Gray pointer bits into the configuration FIFO's synchronizer, which the layout constraints leave
untimed for hold), power and IR drop. A hold repair in shift ahead of the functional one did not last, since
the later setup repair removes buffers that only shift needs, and it was taken back. The routed partition
netlist was proved equal to the RTL.
