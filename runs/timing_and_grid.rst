Extraction, edge buses and the top's DRC
========================================

The top's whole sign-off at ``417949b`` failed setup on two endpoints and the static drop on VDD, and its
DRC had not finished. These runs found the causes and closed both levels' layout checks. Every run used 4
threads and placement seed 1.

Extraction against the sign-off
-------------------------------

The flow read +0.57 ns on the packet parser's read-back path (``u_packet_decoder.u_parser.response_data``)
where the sign-off read -0.272 ns. On the same routed top, the flow's SPEF gave the path +0.667 ns and the
sign-off's -0.413 ns. One long net on it had 699 ohms in the flow's SPEF and 2,938 in the sign-off's: the
platform's RC script sets every cut to a tenth of the kit's resistance (2 ohms for ``Via1``, against 20 in the
technology LEF), and the extraction took the cuts from there. The sign-off's SPEF also carries wire
capacitance 12% higher at the slow corner and 12% lower at the fast one.

Since ``a73a274`` every stage puts the kit's resistance per cut back after the RC script, and each extraction
writes a SPEF for each corner with that capacitance spread. The final ECO's setup margin fell from 0.8 to
0.2 ns. The flow's setup slack at slow is now within 0.16 ns of the sign-off's, and on the safe side.

.. list-table::
   :header-rows: 1

   * - Level
     - Commit
     - Flow, route
     - Flow, final
     - Sign-off setup
     - Sign-off hold
   * - partition
     - ``ebc87d2``
     - +0.353
     -
     - +0.581
     - +0.036
   * - partition
     - ``a73a274``
     - +0.235
     -
     - +0.800
     - +0.039
   * - top
     - ``9b1ae18``
     -
     - +0.57 on the failing path
     - -0.272
     - +0.094
   * - top
     - ``0c4654e``
     - -0.646
     - +0.207
     - +0.360
     - +0.110

Edge buses for the supply taps
------------------------------

The worst static drop on VDD lay in the channel between the partition rows, 1.19% against the top's share of
1%. Taking the sign-off's own sources and resistances on the routed top, most of it was each tap's current
running out along one 5 um TopMetal2 strap. The two outermost TopMetal2 straps of each rail on the north and
south edges became 25 um buses (``82a69e0``), which probes on that layout put at 0.72% (VDD) and 0.58% (VSS).
The whole sign-off of ``0c4654e`` read 0.717% and 0.560%.

The same run's DRC then failed rule TM2.bR with 12 markers: signal wires ran 4.3 um beside a bus, where the
kit wants 5 um along runs over 50 um beside TopMetal2 wider than 2.5 um. The technology LEF knows only the 2
um spacing, so the router could not see the rule. A 5 um routing blockage now runs along each long edge of
every bus.

Clock tree against its budgets
------------------------------

The corrected extraction makes the top's clock tree slower than the tree builder planned, since it balances on
placement estimates. On the layout of ``9167833`` the flat skew over every ``core_clk`` sink at slow was
0.877 ns (limit 0.7), and the sign-off's port skew 0.539 ns (limit 0.5). Both were set by the enable registers
beside each partition's root gate. The tree delays them by chains of small buffers to match the partition's
own insertion, and on extracted wires they came up to 0.62 ns after the median register. The earliest sinks are
the partitions' SRAM clock pins.

The final ECO stage now takes small buffers that sit next to their driver out of such chains, within each late
register's lateness against the median, and does so twice: once on the route's extraction and once more on its
own, since a buffer taken out gives back only part of its stage delay once its driver carries the whole wire.

.. list-table::
   :header-rows: 1

   * - Final stage
     - Latest sink
     - Flat skew, slow
     - Port skew (sign-off)
     - Top legs
   * - no trimming (``9167833``)
     - 3.901 ns
     - 0.877 ns
     - 0.539 ns
     - 1.70 to 1.80 ns
   * - one pass (``af62aba``)
     - 3.767 ns
     - 0.743 ns
     - 0.409 ns
     - 1.70 to 1.80 ns
   * - two passes
     - 3.653 ns
     - 0.628 ns
     - 0.307 ns
     - 1.70 to 1.80 ns

Other trees were tried from the same placement, none committed. A skew limit of 0.2 or 0.12 ns gave one
tree for both, whose registers the tree builder's timer put 597 ps apart against 650 ps, before routing. A
tree of strong buffers only (``sg13g2_buf_4`` to ``_16``), with and without non-default rules on every level,
was stopped in detailed routing with 11,642 violations left after 10 iterations, where the committed tree
routes clean after 5. A tree balanced on estimates taken from the extraction rules was stopped with over
4,000 violations after 12 iterations. Placing the enable registers beside their gates in the channel left
over 5,000 violations after 13 iterations, and was stopped. A repair of the routed tree evened the skew by its
own measure (740 to 626 ps), but moved the legs later (up to 2.18 ns) and took the flow's setup slack from
+0.207 to -0.072 ns.

The kit's extra DRC decks on the final top
------------------------------------------

The top's configuration leaves the kit's extra decks out, as a release does. A generated copy of it with them
on ran ``--only drc`` on the layout of ``9ed0795``. The main rules, and four of the six extra decks, found
nothing. The fifth deck found two markers of M2.d (Metal2 area under 0.144 um2), each the 0.21 x 0.29 um
Metal2 pad of a Via2 inside ``u_part3`` just below the partition's edge at (1949.1, 1219.5) and (1953.3,
1219.5). In the merged GDS each pad lies on the end of a 13 um Metal2 wire of the partition. The GDS that the
decks check holds the partition as a black box and keeps its pins with the vias at them, but not that wire, so
the pad stands alone there. The partition's own run of every deck is clean. The latch-up deck had not ended
after 90 minutes, and the run was left unfinished.

The extra decks and density on the final layouts
------------------------------------------------

The same hand run was made on the GDS files of ``034bdde`` in the clean checkout of ``make signoff``, with a
working copy of each level's configuration that turned on ``extra_rules`` and ``density`` (not committed), as
``signoff run ... --only drc`` with its own output folder. The main rules and every extra deck that ended found
no marker. Density failed at both levels, since the block has no fill.

.. list-table::
   :header-rows: 1

   * - Level
     - Main rules
     - Extra decks
     - Density
   * - partition
     - clean (128 s, 128 s and 115 s)
     - all six clean, the longest LU.c (1,141 s) and NW (1,022 s)
     - every layer but GatPoly under its minimum, none over its maximum (248 s)
   * - top
     - clean (376 s, 398 s and 608 s)
     - five clean, the longest NW (5,732 s); LU.c had not ended after 180 minutes (the sign-off's time limit), nor in a hand run in KLayout's deep mode
       (8 threads asked for, one used) after 105 minutes, which was stopped
     - every layer but GatPoly under its minimum, none over its maximum (3,937 s)

The density figures are in the integration notes, section "Keep-outs". The density deck marked each global minimum
but GatPoly's and, at the top, 28 to 40 windows of 800 x 800 um on each of Metal1 to Metal5 (6 on each of Metal2 to
Metal5 in the partition). Rule M2.d, which marked two Metal2 pads at ``9ed0795``, belongs to an extra deck that
ended on the top in 633 s with no marker.

The extra decks and density on the layouts of ``d9d978e``
---------------------------------------------------------

The hand run was repeated on the GDS files that ``make gds abstract top-gds`` built at ``c4fbe46``. Every commit
since ``d9d978e`` changes documents alone, and the flow ended with the same slack as there (final stage of the
top +0.171 ns), so these are the layouts of ``d9d978e``. Each level ran ``signoff run ... --only drc`` from a
working copy of its configuration with ``extra_rules`` and ``density`` on (not committed), in its own output
folder. The GDS files carry the date they were written, so compare builds by these:

.. list-table::
   :header-rows: 1

   * - File
     - sha256
   * - partition ``route.def``
     - ``4d2131a75c233a9e834695ffc0096dec62f754ea33bd5e4b410b4fcd22ea743d``
   * - top ``final.def``
     - ``117210579393f82a4f6b977c26345c9f786ac56ccd2e9bd0ad55ce1755fac659``
   * - partition netlist from synthesis
     - ``e7181ad41b6707c24cc0184b58cd9d1220e9ef99442755fa6b1c0aedd1c53a27``
   * - top netlist from synthesis
     - ``00ae38e56cf4fb6c78bff8f135fddf359a75ecbae68ea2feb7faf43cbc7d27cd``

The partition's main rules and extra rules found no marker (3,474 s in all). Density failed as before, because
the block has no fill. The top's run was stopped three times and no deck ended there, so the top is unchecked by
the extra decks and density on these layouts.

.. list-table::
   :header-rows: 1

   * - Level
     - Main rules
     - Extra decks
     - Density
   * - partition
     - clean (front 157 s, back 132 s, wells 140 s)
     - clean, every extra rule in one deck (3,238 s), because the run had two cores and the sign-off splits
       that deck into six only on more
     - every layer but GatPoly under its minimum, none over its maximum (308 s)
   * - top
     - not run, still waiting for a core when each run was stopped
     - not finished: each run was stopped 12 minutes or less into the decks, before any deck ended
     - not finished: stopped in rule M1Fil.h, 12 minutes into the deck

The 32 density markers of the partition are the global minimum of Activ, Metal1 to Metal5, TopMetal1 and
TopMetal2, each drawn as the whole 1,320 x 880 um outline, and every one of the six 800 x 800 um windows on each
of Metal2 to Metal5, each under 25%. No Metal1 window is marked. The global figures moved by less than half a point
from those of ``034bdde`` in the integration notes:

.. list-table::
   :header-rows: 1

   * - Layer
     - Kit's range
     - ``034bdde``
     - ``d9d978e``
   * - Activ
     - 35% to 55%
     - 29.3%
     - 29.25%
   * - GatPoly
     - 15% at least
     - 18.4%
     - 18.44%
   * - Metal1
     - 35% to 60%
     - 25.4%
     - 25.29%
   * - Metal2
     - 35% to 60%
     - 13.7%
     - 13.89%
   * - Metal3
     - 35% to 60%
     - 14.6%
     - 14.70%
   * - Metal4
     - 35% to 60%
     - 17.7%
     - 17.97%
   * - Metal5
     - 35% to 60%
     - 7.4%
     - 7.41%
   * - TopMetal1
     - 25% to 70%
     - 7.3%
     - 6.89%
   * - TopMetal2
     - 25% to 70%
     - 0.0%
     - 0.00%

The top's first run had four cores, so the sign-off split the extra rules into six decks and ran four of them at
once. In flat mode each held 13 to 14 GB, and with other work on the machine the kernel killed two of them for
want of memory, 6 and 12 minutes after they started. The run itself then ended on a SIGTERM from outside it, 30
minutes after its start. The second run, on two cores, was killed from outside after 11 minutes, while it was
still preparing the GDS that the decks read. The third, also on two cores, was stopped after 24 minutes to free
the memory for a whole sign-off running on the same machine, and was not run again. The first run's density deck,
before it was stopped, had marked the global minimum of Activ and of Metal1 to Metal5, as at ``034bdde``.

Two cores would not have been enough for the top in any case. On two cores or fewer the sign-off runs every
extra rule as one deck under one 180-minute limit, and at ``034bdde`` the NW part alone took 5,732 s and LU.c
did not end in 180 minutes. A complete run of the top needs at least three cores, so that the deck is split, and
about 40 GB of free memory for three flat decks at once. LU.c would still need a higher ``patience`` in the
working copy to end within its limit.

The extra decks and density at release 1.2
------------------------------------------

The hand runs were repeated on the GDS files of release 1.2, built by ``make signoff`` at ``04ed49c`` in its clean
checkout (``runs/release.rst``). The DEF files and synthesized netlists there have the checksums in the table of
the previous section, so these are again the layouts of ``d9d978e``. Each level ran ``signoff run ... --only drc``
in that checkout, from a working copy of its configuration with ``extra_rules`` and ``density`` on (not
committed), each in its own output folder and one level at a time, with nothing else running on the machine but
the hand antenna run below. The partition had four cores, so the sign-off split the extra rules into six decks.
The top had three, so that its flat decks would fit in memory together, and its working copy also set
``patience = 3``, which gives each deck three times the sign-off's time limit.

.. list-table::
   :header-rows: 1

   * - Level
     - Main rules
     - Extra decks
     - Density
   * - partition
     - clean (front 151 s, back 148 s, wells 158 s)
     - all six clean, the longest LU.c (1,399 s) and NW (1,171 s); 1,832 s for the whole run
     - every layer but GatPoly under its minimum, none over its maximum (307 s)
   * - top
     - clean (front 370 s, back 331 s, wells 525 s)
     - all six clean: LU.c and LU.c1 (11,708 s), NW (5,480 s), LU.a (1,526 s), LU.d (539 s), LU.d1 (509 s)
       and the Metal1 deck (490 s); 12,798 s for the whole run
     - every layer but GatPoly under its minimum, none over its maximum (4,039 s)

The top's run checks the partitions as black boxes, as the top's sign-off does, and the partition's own run
checks inside them. The deck of LU.c and LU.c1, which had not ended on the top in 180 minutes at ``034bdde``,
ended here after 195 minutes with no marker, within the working copy's longer limit; the sign-off's own limit
would have stopped it 15 minutes earlier. A second run of the same deck in KLayout's deep mode with four threads,
started 138 minutes into the first to see whether it ended sooner, had not ended after 70 minutes and was stopped
when the first ended. The largest process of the top's run held 7.3 GB, far under the 13 to 14 GB of the runs at
``c4fbe46``.

The partition's density deck marked the same 32 places as on the layouts of ``d9d978e`` above: the global minimum
of Activ, Metal1 to Metal5, TopMetal1 and TopMetal2, and the six 800 x 800 um windows on each of Metal2 to Metal5.
The top's marked the global minimum of the same layers, and 33 windows on Metal1, 40 on Metal2, 38 on Metal3, 39 on
Metal4 and 40 on Metal5. The global densities are in the integration notes, section "Keep-outs".

The kit's antenna deck, changed so that it gives no credit to a diode that only a higher metal joins and computes
every ratio without diodes unless the net has one, was run by hand with KLayout on the merged top GDS of the same
checkout (the whole block, partitions included). It found no violation, in 1,343 s. The changed deck was then seen
to fail once on a bad input: a GDS of one transistor whose 0.13 x 1 um gate is joined to a 100 x 97.5 um Metal1
plate gave 7 markers, Ant.b on Metal1 and on each layer above it, where the cumulative ratio stays over the limit.
The changed deck is generated on the machine from the kit's own by a substitution of three expressions, and is
not part of the project.

The extra decks and density on the layouts of 98e9311
-----------------------------------------------------

The hand run was repeated on the GDS files of the layouts of ``98e9311`` (the partition's is that of its layout of
``1187d5f``, merged again from the same DEF), each level as ``signoff run ... --only drc`` from a working copy of its
configuration with ``extra_rules`` and ``density`` on (not committed) and its own output folder; the top's copy also
set ``patience = 2``.

.. list-table::
   :header-rows: 1

   * - Level
     - Main rules
     - Extra decks
     - Density
   * - partition (6 cores)
     - clean
     - clean: 862 rules in one run of 1,412 s
     - every layer but GatPoly under its minimum, none over its maximum; the same 32 markers as before
   * - top (4 cores)
     - front (2,127 s) and wells (2,146 s) clean; back (1,970 s) marked 7,168 ``metal1_pin_Offgrid`` places, every
       one inside the kit's SRAMs in the partitions
     - one of six ended, clean (3,679 s, with LU.d1); the run stopped after 6,129 s when the kernel's
       out-of-memory killer ended a KLayout process, and the other five did not end
     - every layer but GatPoly under its minimum, none over its maximum (3,328 s)

The top's run started while the partition's sign-off was running, whose output folder held no report yet, so it
found no partition report and checked the partitions flat, with the kit's SRAMs inside them: the
``metal1_pin_Offgrid`` markers all lie within the outlines of those SRAM cells (checked by script against the merged
GDS), in the kit's own layout, which the sign-off and the runs above treat as black boxes. The top's sign-off at
``d63ae4f``, with the partitions as black boxes, found the main rules clean. While the top's extra decks ran, the
partition's and the top's sign-off, the power runs and the project's checks shared the machine's 47 GB, and the
kernel stopped five KLayout processes of 11 to 23 GB. The top's extra decks other than the one that ended were not
run again, so on these layouts they are unchecked.

The top's density deck marked the global minimum of Activ, Metal1 to Metal5, TopMetal1 and TopMetal2, and 32
windows on Metal1, 40 on Metal2, 38 on Metal3, 39 on Metal4 and 40 on Metal5. The global densities are in the
integration notes, section "Keep-outs". The changed antenna deck was not run on these layouts.

The extra decks and density on the layouts of ec95364
-----------------------------------------------------

The hand run was repeated on the GDS files of the layouts of ``ec95364`` (``runs/step_fetch.rst``), each level as
``signoff run ... --only drc`` from a working copy of its configuration with ``extra_rules`` and ``density`` on (not
committed) and its own output folder; the top's copy also set ``patience = 3``. The partition's run shared the
machine with the top's release run, and the top's started after the release, with the partition's release report
in place, so the partitions were checked as black boxes.

.. list-table::
   :header-rows: 1

   * - Level
     - Main rules
     - Extra decks
     - Density
   * - partition (4 cores, 1,597 s)
     - clean
     - clean: 862 rules
     - every layer but GatPoly under its minimum (Activ 29.20%, Metal2 13.75%, TopMetal2 0.00%), none over its
       maximum; the same 32 markers as on the earlier layouts
   * - top (3 cores)
     - front (297 s), wells (473 s) and back (286 s) clean
     - five of six ended: four clean (4,907 s, 1,335 s, 438 s and 494 s), and one (469 s) marked 22 places of
       ``M3.d`` (minimum Metal3 area); the latch-up deck (``LU.c``, ``LU.c1``) had not ended after more than two
       hours and was stopped
     - every layer but GatPoly under its minimum (Activ 27.74%, Metal2 12.99%, TopMetal1 24.18%), none over its
       maximum (3,684 s); 33 to 40 windows under 25% on each of Metal1 to Metal5

The 22 ``M3.d`` markers lie on the partitions' edges (``u_part0`` and ``u_part2``), each a piece of a Via3 pad of a
partition's own wire that the black box cuts. In the merged GDS each of the 22 Metal3 shapes under them has 0.1449
to 0.8169 um2, at or above the rule's 0.144 um2 (checked by script on the flat shapes). A flat DRC of the chip
sees the whole shape. The latch-up deck took 195 minutes on the layouts of release 1.2, and the run was stopped
with it unfinished, so the latch-up rules are unchecked on the top of ``ec95364``.
