Top layout to GDS
=================

The top was taken from synthesis to GDS at full size, with four copies of the routed partition
(``TARGETS`` = 2). Every run used 4 threads and placement seed 1. Setup is at the slow corner and hold at
the fast one, from the flow's own timing (extracted wires once routed).

Synthesis gates the top
-----------------------

With the reset synchronizers' test-mode bypass gone (commit ``d96ce95``, see the specification's clocking
section), synthesis infers 645 clock gates at the top, and the top falls from 37,538 to 30,962 cells (logic
30,090, registers 4,805). 3,646 of the top's 4,805 flops are behind gates (75.9%), and 92.3% of the whole
block's.

Floorplan runs
--------------

.. list-table::
   :header-rows: 1

   * - Commit
     - Die (um)
     - Channels
     - Global route
     - Detailed route
     - Setup
     - Hold
   * - ``d96ce95``
     - 2,968 x 2,120
     - 40 um, open
     - 59% of the die over capacity
     - not started
     - -0.45 (estimate)
     -
   * - ``bb92c81``
     - 3,360 x 2,200
     - 80 um, soft blockages
     - one gcell edge without free tracks
     - not started
     - +0.595
     - +0.100
   * - ``c1b50dc``
     - 3,360 x 2,200
     - 80 um, north strip blocked too
     - no edge without free tracks
     - no violation
     - +0.442
     - +0.003
   * - not committed
     - 3,180 x 2,280
     - 40 um, soft blockages
     - 6% of the die over capacity
     - 1,019 violations after 18 iterations, stopped
     - -2.356 (estimate)
     -
   * - ``86f215f``
     - 3,220 x 2,300
     - 80 um
     - no edge without free tracks
     - no violation
     - +0.276
     - +0.023
   * - ``417949b``
     - 3,220 x 2,300
     - 80 um
     - no edge without free tracks
     - no violation
     - +0.043
     - +0.066

At the planned die the top's 600,000 um2 of standard cells overfilled the strips, and the placer spread the
packet decoder into the vertical channel, where the only vertical route between the rows then overflowed.
Soft blockages over the channels (buffers only) and larger strips cured that. The placer then moved the
parser and status generator into the thin north strip, which overflowed horizontally in turn. Keeping logic
out of the north strip east of the west strip, and the host pins over the west strip, put the packet decoder
at the north end of the west strip as planned.

A path from the BIST running flag, at the east end of the south strip, to the packet decoder missed by
4.25 ns once the decoder moved away, through a string of inverters on long wires. The decoder now registers
the flag beside itself (commit ``298ecdf``), which BIST allows because it touches no SRAM until 32 cycles
after the flag rises.

The route stage refused a global route with 2,504 gcells over their adjusted capacity, although the router
reported free tracks in all of them. Global-route adjustments of 0.4 (Metal2) and 0.3 (Metal3), in place of
0.65 and 0.5, and a stage that reports such gcells and lets the detailed route decide, routed the top with
no violation in under a minute of detailed routing.

With the specification's 40 um channels and strips of the same size, 6% of the die stayed over capacity: the
horizontal channel over its whole west half and the vertical channel, carrying the broadcast buses, the
partitions' inputs and outputs, and the top's own west-to-east nets. The channels stay at 80 um, which is
listed in the pending list.

Channels of 40 um, further runs
-------------------------------

Four more layouts tried channels of 40 um on the die of 3,220 x 2,300 um, with the partitions at x = 300 and
1,660 um and y = 340 and 1,260 um (east strip 240 um, north strip 160 um). Each started from the synthesized
top of ``9ed0795`` and the routed partition, in a separate work tree at ``0f1799e``, 4 threads, seed 1. The
congestion was read after each global route from the router's report, summed by area (strips, channels and the
area over each partition), and drawn as a map. None of the changes is kept in the flow.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Global route
     - Detailed route
   * - A
     - Full Metal2 to Metal5 capacity in the channels (the strips keep their adjustments as region
       adjustments), and the west column's echo sums and all read-back held to TopMetal1 and TopMetal2
     - 11% of the die over capacity, the horizontal channel clean
     - 254,372 violations after 2 rounds, stopped; TopMetal1 and TopMetal2 shorts in the vertical channel and
       the east strip
   * - B
     - As A, with the packet decoder and the combiner fenced into their strips
     - 18% over capacity, the fences themselves crowded
     - not started
   * - C
     - As A, without layer ranges
     - 11% over capacity
     - 57,229 violations after 4 iterations, stopped
   * - D
     - As A with Metal4 to TopMetal2 for those nets, and the partition's echo and read-back pins spaced at the
       4 um TopMetal2 pitch along its east edge
     - 12% over capacity
     - 273,303 violations after 4 iterations, stopped

Raising the channels' track capacity cleared the horizontal channel's overflow in the router's estimate, but
each run then overflowed the south half of the vertical channel and the gcells over the partitions beside it.
That is where nets from the middle of the south strip (the code writer, parts of the packet decoder and the
tracking loop) climb to the horizontal channel, and where the south row's outputs turn. Holding the long
buses to the top layers made it worse, because the vertical channel has only 8 free TopMetal1 tracks beside
the supply straps. Fencing units into their strips reserved the fenced rows for those units alone and crowded
them. Counted against the tracks (the specification's "Channel capacity"), the horizontal channel at 40 um
has 145 tracks for about 156 nets along its west half, so no change of the top's placement or layers alone can
route it. The channels stay at 80 um.

First whole sign-off of the top
-------------------------------

A whole sign-off run on the layout of commit ``c1b50dc`` (die 3,360 x 2,200 um) found:

- the top's GDS placed the mirrored south row 880 um too low, because the merge missed the partition's LEF
  by a relative path (fixed in ``214b4ba``), so DRC and LVS failed on the cell positions;
- a static drop of 1.18% (VDD) and 1.24% (VSS) against 1%, at clock buffers mid-height in the west strip,
  fed from the edge taps through TopMetal1 straps of 2.2 um every 75.6 um (now 6 um every 50.4 um);
- two pins over the slew limit and four over the load limit after extraction (a 20% margin now in the
  repair at global route);
- 309 unlisted crossings (now listed);
- gate-level runs that fail from two of the three random starts, in partition ``u_part0`` about 50 cycles
  after the core reset, on assertions that compare the code copy's and frame sequencer's read flags with
  their SRAMs' read-valid flags;
- setup +0.104 ns and hold +0.017 ns over every mode and corner, clock latency 3.44 ns and skew 0.42 ns
  over the top's own registers, and 38.6 mW for the workload run.

Route trial of the planned boundary
-----------------------------------

The route trial of the planned boundary (the specification's "Route trial" under "Planned boundary for 40 um
channels", in the plan's revision ``bb71886``) was run as a layout experiment, with no change to the RTL or the
flow. Its scripts are in ``flow/trial/`` at ``6eafb5b``, and ``make -f flow/trial/trial.mk RUN=NAME`` repeats the
last run after ``make gds abstract top-synth``. The scripts hold the settings of run 3, and runs 1 and 2 lacked the
changes that the table below gives for the later runs. Every run used 4 threads and seed 1 and went from floorplan
to global route with its repair. Detailed route was not run, because no global route met the trial's pass.

The inputs were built in the same checkout (``6b86325``), whose RTL differs from ``d9d978e`` only by assertions.
The partition's abstract was rewritten with the 175 planned pins: 93 inputs and returns on the west edge and 65
echo sums on the east edge in Metal5 at the planned heights, and 16 test pins on the north edge in Metal4
(``bist_fail`` has two bits). Each planned pin takes the arcs of the present pin named in the specification's
table. The synthesized top (21,647 cells) was rewritten by that table, with 116 tie cells on the read-back loads
that lose their pins, and with a buffer as the stand-in for each relay (42 in the region, 7 in the east strip's
north corner). The floorplan, grid and region are those of the trial table. The grid script redraws the vertical
channel's TopMetal1 as one pair of 10 um straps (VSS at x = 1,627.6 to 1,637.6 um, VDD at 1,644.0 to 1,654.0 um),
which leaves one TopMetal1 track for each stack column and the middle track, and it lays the TopMetal2 straps at
the planned offset (edge buses at y = 55 to 80 um and 2,100 to 2,125 um, as planned). The stacks themselves were
left to the router. TopMetal2 gets no adjustment outside the strips. The crossing nets were held to Metal5 to
TopMetal2.

The pass rows were measured after global route by ``flow/trial/measure.py``, from the router's congestion report
(gcells over their adjusted capacity, counted by area) and from the route guides (nets across cut lines 100 um
apart along the horizontal channel and 80 um apart along the vertical one, as in the specification's table). Setup
is at the slow corner on global-route parasitics (``flow/trial/region_timing.tcl``).

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Channels and TopMetal2 over the columns
     - Rest of the die
     - TopMetal2 runs at their height, of 316 planned
   * - 1
     - Trial table as written, every net of an east-column input or return and of a west-column echo sum held to
       Metal5 to TopMetal2 from end to end
     - 1,367 gcells over capacity in the channels, 2,390 over the partitions
     - 8,859 gcells over capacity, 3,520 gcell edges without a free track
     - 3 (37 boundary nets on TopMetal2 over a column)
   * - 2
     - A buffer at each strip end of a run, level with its pin and fixed there (186 at the west strip, 130 at the
       east strip). Only the 316 runs between these buffers and the pins are held to the upper layers.
     - 5 gcells, overflow 1 each, at the west mouth of the horizontal channel
     - 9,196 gcells over capacity, every edge with free tracks (14,663 edges over their adjusted capacity)
     - 77 (289 on TopMetal2 over their column)
   * - 3
     - As 2, with every TopMetal2 track over a column blocked where no run of that column lies (85 to 119 tracks a
       partition), and the relay stand-ins kept from the repairs
     - 24 gcells, overflow 1 or 2: 7 at the west mouth of the horizontal channel and 2 further east in it,
       5 at the north-west corner of ``u_part0``, 10 in the vertical channel beside the VSS strap
     - 8,954 gcells over capacity, every edge with free tracks (14,220 edges over their adjusted capacity)
     - 79 (259 on TopMetal2 over their column)

For comparison, the flow's own top at 80 um, built from the synthesized top of the same checkout, left 7,676 gcell
edges over their adjusted capacity after its global route, every one with free tracks. The runs at 40 um had about
twice that, most of it in the west strip around the region and in the south strip above the master code store, both
outside the trial's pass.

.. list-table::
   :header-rows: 1

   * - Channel half
     - Limit (60%)
     - Planned
     - Run 1
     - Run 2
     - Run 3
   * - Horizontal, west
     - 90
     - 22
     - 107 (8 boundary)
     - 44 (21 boundary)
     - 81 (38 boundary)
   * - Horizontal, east
     - 90
     - 19
     - 91 (1)
     - 15 (0)
     - 13 (0)
   * - Vertical, south
     - 76
     - 40
     - 138 (63)
     - 50 (6)
     - 54 (21)
   * - Vertical, north
     - 76
     - 4
     - 134 (83)
     - 38 (22)
     - 43 (24)

Each figure is the largest count over the half's cut lines, and the bracket gives the nets of the partition
boundary among them, which the pass allows none of. The top's own nets stayed within 60% in every half of every run
(at most 43 in the west half, 33 in the south half and 19 in the north half at run 3), but the north half carries
four to five times the planned 4.

.. list-table::
   :header-rows: 1

   * - Slack at the slow corner (ns)
     - Run 1
     - Run 2
     - Run 3
   * - Into the region's registers
     - +0.119
     - +0.161
     - -1.041
   * - From the region's registers
     - +0.119
     - +0.269
     - -0.247
   * - From the region and the relays to the partition pins, ``rst_n`` included
     - +0.579
     - +0.269
     - +1.173
   * - Whole top after global-route repair
     - -0.461
     - -0.163
     - -1.041

In runs 1 and 2 the placement repair took the relay stand-ins for plain buffers and removed all of them in run 1
and 30 of 42 in run 2, so only run 3 times the relayed nets. A relay stand-in is a buffer, so its path is timed
from the register that feeds the relay and the figure is pessimistic.

Run 1 failed because the held nets could climb the west strip on TopMetal1 alone, the only upright layer in their
range, which has a few tracks between the straps. The router overflowed the west strip and the vertical channel and
ran the buses along the horizontal channel on Metal5. The buffers at the strip ends in run 2 take the climb onto
the lower layers and clear the vertical channel, but the global router swaps the runs between gcell rows over a
partition, where no upright layer is free, and makes up the height on TopMetal1 in the west strip and on TopMetal1
and Metal4 in the vertical channel, where the hold lets a net leave its range near a pin. Blocking the unused
TopMetal2 tracks in run 3 left each gcell row only the tracks of its own runs, but the router still traded the runs
between rows, and it moved more of them into the horizontal channel, whose 10 TopMetal2 tracks stay open. The north
row's ``seq_step[5]``, for example, runs 80 um below its pin at ``h`` = 122 um and climbs to it on TopMetal1 in the
west strip and on Metal4 in the vertical channel. The gcells that a run can share are 6.3 um tall against the 4 um
pitch of the layer, so no capacity setting holds a run to the height of its pin.

The slack into the region moved with the placement of the tracking loop more than with the boundary. The worst path
runs from the chip NCO's step register through about 7 ns of logic into ``frame_stepper``'s ``seq_step`` registers.
It had +0.161 ns in run 2 and -1.041 ns in run 3, where the only changes were the relay stand-ins and the blocked
tracks. In the flow's layout at 80 um, without a region, the same endpoints had +0.64 ns (``frame_stepper``), +0.49
ns (``position_advance``) and +0.24 ns (``carrier_phase``). The chip NCO's registers are spread between the west
strip and the south strip (mean at x = 1,110 um). The core reset synchronizer, held in the region, missed the
recovery check at the memory BIST at the east end of the south strip by 0.247 ns in run 3. The whole-top figure of
run 2 was an SRAM read into a capture buffer's register, and that of run 1 the north row's ``scan_en``, which now
runs about 5 mm to the north edge. It is timed at core clock in the flow and is outside the trial's pass.

The trial does not pass. Its global route leaves gcells over capacity in both channels and at the corners of the
west column, puts boundary nets in three of the four channel halves, and keeps only 79 of the 316 planned TopMetal2
runs at their heights, so the stack columns cannot hold as drawn. It points to the plan's first fall-back: the grid
script must draw the runs over the columns, from the strip-end buffer to the stack, together with the stacks. Run 3
showed that blocking the unused tracks is not enough. Whether the router then leaves drawn signal wiring alone, and
how the stacks join the drawn runs, is untested. The negative slack into and out of the region points to the third
fall-back as well: with the relay stage, only the relays and a second reset stage must stand in the region, and
``position_advance``, ``frame_stepper`` and the reset synchronizer can follow the tracking loop. The west strip's
congestion around the region, about twice that of the 80 um layout, is not in the trial's pass but would be met in
detailed routing.

Not run or not checked: detailed route and its violations in the channels, where each stack stands (the guides
resolve 6.3 um, not the 2.28 um of a TopMetal1 track), static drop over the changed grid, hold, and the shift and
BIST modes. A repeat of run 3 with ``trial.mk`` gave the same figures.

.. figure:: ../doc/images/route_trial_congestion.png
   :width: 100%

   Run 3 after global route (``6eafb5b``): gcells over their adjusted capacity in red, the route guides of
   TopMetal2 runs longer than 50 um in green, and the placement regions in blue.

Route trial, drawn runs
-----------------------

Two more runs of the route trial took the plan's first fall-back, and the second also resized the drivers' region
after a reading of run 3's placement. Both used the inputs, 4 threads and seed 1 of the trial above and went from
floorplan to global route with its repair. Run 4 is ``7280058`` and run 5 is ``0c2b54b``, whose scripts
``make -f flow/trial/trial.mk RUN=NAME`` repeats.

The global-route stage now draws each of the 316 crossing nets whole before the router starts
(``flow/trial/runs.tcl``), as routed wiring of that net. An input or return leaves its strip-end buffer's pin on a
short Metal2 step and Metal3 along the row, rises on Metal4 in the partition halo to its pins' height, climbs a
TopVia1 and TopVia2 stack at x = 297.3 um, runs on TopMetal2 over the west column, and drops in the east stack
column at x = 1,656.74 um to the east partition's pin on Metal5, with a Metal5 stub to the west partition's pin
where that is on the net. A west column's echo sum climbs in the west stack column at x = 1,624.82 um and runs
over the east column to a stack at x = 2,982.7 um and its buffer. The whole net is drawn because the strip-end
buffer alone drives or takes the run, so the router joins only the buffer's other pin to its driver or loads.

The form was tried first on five nets of run 3's clock-tree database. The global router kept routed wiring and
made no guide for a drawn net, also for a net whose drawing stopped at the strip stack, whose buffer was then left
unconnected. Hence each net is drawn from the buffer's pin to the partition's. FIXED wiring was not needed and
not tried. The detailed router's check of the drawn wiring alone first found 316 TopMetal1 spacing faults between
the strip stacks and the partitions' edge and 383 minimum-area faults on Metal2 and Metal4. With the stacks 0.2 um
further out and the Metal2 step it found none besides the open nets, on the clock-tree database and on run 5's
routed one. Run 4 was global-routed before that correction, which moves no wire by more than 0.5 um.

The drivers' region was read from run 3's placement. It held its 328 cells (203 registers, 14,600 um2) in
77,800 um2 of rows, 19% full. The placer kept other cells out of it, its own cells gathered along its south edge,
and the rest of the west strip was filled to 50 to 68% in bins of 50 x 100 um. The region was therefore not too
small but too large. Run 5 sizes it from its cells' area at the placement density of 0.55 that the flow uses
elsewhere, across the strip beside the partitions and centred on the horizontal channel: 13,476 um2 at the
floorplan gave x = 100 to 300 um, y = 1,177 to 1,303 um. After placement its 287 cells (14,120 um2) fill it to
about 57%.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Channels and the columns
     - Rest of the die
     - Runs at their height, of 316
   * - 3
     - blocked TopMetal2 heights (above)
     - 24 gcells over capacity
     - 8,954 gcells over capacity, every edge with free tracks
     - 79
   * - 4
     - runs and stacks drawn
     - 3 gcells in the channels; 14 on TopMetal2 and 26 on TopMetal1 over the west columns
     - 10,108 gcells over capacity; after the repair 2,130 edges without a free track
     - 316, each stack in its column
   * - 5
     - as 4, with the region sized from its cells
     - 3 gcells in the channels; 6 on TopMetal2 and 581 on TopMetal1 over the west columns
     - 7,312 gcells over capacity; after the repair 2,550 edges without a free track
     - 316, each stack in its column

.. list-table::
   :header-rows: 1

   * - Channel half
     - Limit (60%)
     - Planned
     - Run 3
     - Run 4
     - Run 5
   * - Horizontal, west
     - 90
     - 22
     - 81 (38 boundary)
     - 38 (0)
     - 47 (0)
   * - Horizontal, east
     - 90
     - 19
     - 13 (0)
     - 13 (0)
     - 13 (0)
   * - Vertical, south
     - 76
     - 40
     - 54 (21)
     - 36 (1)
     - 39 (1)
   * - Vertical, north
     - 76
     - 4
     - 43 (24)
     - 26 (6)
     - 25 (7)

.. list-table::
   :header-rows: 1

   * - Slack at the slow corner (ns)
     - Run 3
     - Run 4
     - Run 5
   * - Into the region's registers
     - -1.041
     - -1.032
     - +0.164
   * - From the region's registers
     - -0.247
     - -0.300
     - +0.483
   * - From the region and the relays to the partition pins, ``rst_n`` included
     - +1.173
     - +0.714
     - +0.689
   * - Whole top after global-route repair
     - -1.041
     - -1.032
     - +0.099

Drawing the runs did what the first fall-back asked. Every run keeps its height and every stack its column, no
other net uses TopMetal1 in the vertical channel, and no bus of the boundary runs along a channel. The boundary
nets left in the vertical channel are the north row's test nets (``scan_in``, ``scan_out``, ``scan_en`` and
``test_mode`` of ``u_part1``, one ``scan_in`` of ``u_part0``) and ``test_mode`` of ``u_part3``, which the router
takes up the channel from the test pins on the south edge where the plan sends them through the east and north
strips. The timer gave a drawn run about 0.17 pF of wire, although the router warns that nets with drawn wiring
but no global route get no wire parasitics in its estimate. Run 4's placement is that of run 3, so its slack is
too. With the region sized, placement slack rose from -2.115 to +0.514 ns, and every path of the trial met at
global route, the worst into ``frame_stepper`` from the chip NCO's step register as before. The relay stage is
not needed on this evidence.

What is left over capacity comes from the west strip. In the row of gcells at y = 1,096 um the router counts
about 760 upright tracks of adjusted capacity across the strip's 47 gcells, and the routes of runs 3 to 5 ask for
1,010 to 1,020 of them. About 1,000 nets cross any horizontal line through the strip between y = 900 and 1,500 um.
Neither change touched that. The overflow at the west mouth of the horizontal channel (3 gcells,
overflow 1 to 3) and on TopMetal2 over the west column (6 gcells in run 5, overflow 1, all in the gcell column at
x = 302 to 315 um) spills from it. In run 5 the router also looked for upright room on TopMetal1 over ``u_part2``,
in the narrow gaps between the partition's supply pins (x = 350 to 440 um and 598 um), for nets between the
region and the south strip such as ``trk_pos0[13]``. Run 4's 14 gcells on TopMetal2 lay mostly along the south
edge of the south row, where the south strip spilled over. With run 5's placement the south strip had about a
quarter of run 4's gcells over capacity. Why runs 4 and 5 end with edges
that have no free track, where run 3 ended with none, was not traced.

The trial does not pass. The runs hold their heights and the slack is met, but gcells stay over capacity in the
horizontal channel and on TopMetal2 over the west column, and boundary test nets cross the vertical channel.
Detailed route was not run. None of the plan's fall-backs reaches the west strip's upright capacity or the test
nets' path, so by the plan's rule the plan is reviewed again before any RTL.

Not run or not checked: detailed route and its violations, static drop, hold beyond the stage summary (+0.090 and
+0.048 ns), the shift and BIST modes, and a repeat of either run.

.. figure:: ../doc/images/route_trial_drawn_runs.png
   :width: 100%

   Run 5 after global route (``0c2b54b``): gcells over their adjusted capacity in red, the drawn runs and the
   TopMetal2 route guides longer than 50 um in green, and the placement regions in blue.

Route trial, third attempt
--------------------------

The third attempt went after the two misses of runs 4 and 5: the west strip's upright overflow, which spilled into
the horizontal channel and over the west column, and the north row's test nets across the vertical channel. It kept
the inputs, the drawn runs and stacks, 4 threads and seed 1 of the runs above, and went from floorplan to global
route with its repair. Run 6 is ``1599f62`` and run 7 is ``741555c``. Each took under two minutes, and
``make -f flow/trial/trial.mk RUN=NAME`` repeats them.

Run 5's global route was read first. Across the west strip's worst gcell row (y = 1,172 um, just south of the
drivers' region) the router counted 760 upright tracks and a usage of 1,170. Of the nets whose guides cross that
row, about 480 join a pin between y = 340 and 1,000 um to one between 1,000 and 1,500 um, so the demand is the
strip's own logic stacked along its height: ADC pins, front end and derotator at the bottom, tracking loop,
drivers' region and packet decoder above. The fan-out from the region to the strip-end buffers and the relays take
about 55 to 90 of the nets at a row. The strip held 263,600 um2 of cells (39% of its rows) and the east strip
61,300 um2 (11%).

These changes went in:

- The partitions move east by 41.04 um, to x = 341.04 and 1,701.04 um, so the west strip takes the 40 um that the
  40 um channels free, rounded up to 18 TopMetal1 pitches. The vertical channel's strap pair, its stack columns
  (x = 1,665.86 and 1,697.78 um), the strip stacks and the TopMetal1 pattern move with the partitions, so every
  stack keeps its track. The pins' heights, the TopMetal2 straps, the channels and the die are unchanged. The east
  strip gives up the width: at 199 um it holds 58,100 um2 of cells in about 443,000 um2 of rows (13%, against the
  flow's density of 0.55).
- Each of the north row's test nets (``test_mode``, ``scan_en``, ``wrp_mode``, ``scan_in`` and ``scan_out``, 22
  nets) passes a buffer in the east strip's north corner, beside the BIST relays, so it runs up the east strip and
  along the north strip as planned.
- Global placement also spreads cells for routes (``-routability_driven``).
- Run 6 alone held the packet decoder's registers (53,100 um2) in a region across the north strip beside the host
  pins (x = 10 to 685 um), with the north strip open there.

The drivers' region was not split into one a row. Every net that it drives feeds both rows, so a region a row needs
a copy of each output register in each row, which is an RTL change outside the trial. Those nets are also only
about 70 of the 1,325 that cross run 7's worst row.

.. list-table::
   :header-rows: 1

   * - Measure after global route
     - Run 5
     - Run 6
     - Run 7
   * - Channels
     - 3 gcells at the horizontal channel's west mouth
     - 4 gcells there
     - 5 gcells there, usage 6 of 5 tracks each
   * - Over the columns, TopMetal2 and TopMetal1
     - 6 and 581 gcells
     - 306 and 861 gcells
     - none
   * - Rest of the die
     - west strip 5,787 gcells (overflow 24,795), south strip 934
     - west strip 9,631 (41,514), north strip 423
     - west strip 4,924 (17,804), south strip 50
   * - West strip's worst row: y, capacity, usage
     - 1,172 um, 760, 1,170
     - 2,136 um, 849, 1,842
     - 1,178 um, 847, 1,245
   * - Nets across the halves (west, east, south, north), boundary nets
     - 47, 13, 39, 25 (8 of the boundary)
     - 38, 17, 18, 1 (none)
     - 42, 26, 27, 5 (none)
   * - Runs at their height and stacks in their column, of 316
     - 316
     - 316
     - 316, no other net on TopMetal2 over a column
   * - Slack at slow into, out of the region and to the pins (ns)
     - +0.164, +0.483, +0.689
     - +0.189, +0.394, +1.054
     - +0.281, +0.404, +0.981
   * - Whole top after the repair: setup, hold (ns)
     - +0.099, +0.048
     - +0.126, +0.100
     - +0.278, +0.095

The 5 gcells of run 7 lie in the row from y = 1,215.9 to 1,222.2 um between x = 340 and 372 um, across
``u_part2``'s north edge where the horizontal channel opens into the west strip, for example
``u_track_loop.periods[13]``. The measure counts them over ``u_part2``. Run 7's worst row, as summed by the measure
from the router's report::

    west strip upright overflow in 147 gcell rows, worst at y = 1178.1: 54 gcells over capacity, capacity 847, usage 1245

The test buffers took the boundary nets out of the vertical channel in both runs. The wider strip removed the
overflow over the columns and left a quarter less overflow in the west strip than run 5, but its worst row is as
far over as before. Run 7 cannot tell how much of this comes from the width and how much from the spreading. In
run 6 the decoder's region stretched the decoder's nets to the tracking loop, the region and the derotator over the
whole height of the strip and over ``u_part0`` on TopMetal2 (73 nets), so run 7 left the decoder at the strip's
north end. In run 7 the router dropped the non-default rule of 142 nets, 87 of them clock nets, to relieve
congestion.

Across run 7's worst row, each cell labelled with the unit of its nearest register, about 310 of the 1,325 nets
touch the carrier phase copy, 270 the packet decoder, 180 the derotator, 85 ``position_advance`` and 70 the
fan-out and relays. Only the copy's registers are members of the drivers' region, which is sized from them, so the
copy's other cells (about 1,500 in all) spread above and below the region.

The trial does not pass. Run 7 meets every measured row of the pass but one: global route leaves 5 gcells one track
over capacity at the west mouth of the horizontal channel, the spill of a west strip that needs about 1,245 upright
tracks where it has 847. The pass counted the channels and the columns alone: over the whole die, run 7 left 4,981
gcells over capacity (summed overflow 17,873), 4,924 of them in the west strip and 5 in the channels. Detailed route was not run. Over its three attempts the trial went from 24 gcells over
capacity in the channels and at the columns with 79 runs at their height (run 3), through the drawn runs with slack
met but 587 gcells at the columns (run 5), to the 5 gcells of run 7. The plan's fall-backs do not reach the west
strip's upright tracks, so by its rule the boundary is not built, the channels stay at 80 um, and the miss stays
listed with run 7's figures. A next plan would need about half as many tracks again in that row, or fewer nets
across it. Untried candidates are the carrier phase copy and ``position_advance`` held in a region sized from their
whole area, and the derotator and tracking loop spread into the south strip, which is under a third full. The west
strip of 341 um and the test buffers belong in that plan.

Not run or not checked: detailed route, static drop over the moved TopMetal1 pattern, hold beyond the stage
summary, the shift and BIST modes, peak memory, and a repeat of either run.

.. figure:: ../doc/images/route_trial_third_attempt.png
   :width: 100%

   Run 7 after global route (``741555c``): gcells over their adjusted capacity in red, the drawn runs and the
   TopMetal2 route guides longer than 50 um in green, and the placement regions in blue.

Route trial of the placement plan
---------------------------------

The fourth attempt at 40 um channels placed the top's own logic by the data flow (the specification's "Placement
of the top's units") and judged each run over the whole die. It kept the trial's inputs, the drawn runs and stacks,
the 341 um west strip and the test buffers of run 7, 4 threads and seed 1, and went from floorplan to global route
with its repair; ``make -f flow/trial/trial.mk RUN=NAME`` repeats a run at its commit, and ``... RUN=NAME route``
adds the detailed route. ``flow/trial/units.py`` labels each cell with its unit, the placement script holds each
unit's cells in its region, and the measure now sums the gcells over their adjusted capacity over the whole die and
counts the nets whose non-default rule the router dropped. The pass, from the job's rows: global route leaves no
gcell over capacity anywhere on the die, no clock net loses its non-default rule, setup at the slow corner on
global-route wires is met over the whole top, and a detailed route of that run ends with no violation.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Change
     - Gcells over capacity (summed overflow), whole die and where
     - Rules dropped (clock nets)
     - Setup, hold after global route (ns)
   * - 7
     - ``741555c``
     - third attempt, for comparison
     - 4,981 (17,873): west strip 4,924, 5 at the horizontal channel's west mouth
     - 142 (87)
     - +0.278, +0.095
   * - 8
     - ``b353d4e``
     - attempt 1: the hub (front end to packet decoder with the drivers) held in the south strip's west part and the
       west strip up to y = 900 um, the SRAMs moved to the east end, ADC pins in the corner, test pins on the east
       edge
     - 18,487 (111,071): west strip 7,664, over ``u_part2`` 7,134, south strip 2,559
     - 598 (184)
     - -6.339, -4.010
   * - 9
     - ``98c1005``
     - attempt 1: the hub in the south strip alone, since the packet decoder took run 8's west box
     - 19,500 (70,582): south strip 8,690, over ``u_part2`` 6,073, west strip 4,626
     - 561 (139)
     - -5.258, -0.280
   * - 10
     - ``339cb9f``
     - attempt 2: the units along the west strip in the order of fewest nets between units, each in a region sized
       at the placement density
     - stopped in global route: the regions fenced the clock tree's buffers out of the strip, and the clock reached
       9.6 ns of insertion
     -
     - -6.635 after the clock tree
   * - 11
     - ``e1fcd29``
     - attempt 2: the regions released after global placement
     - 11,426 (67,148): west strip 11,052, worst row 1,325 upright wires against 847
     - 134 (84)
     - -0.263, -0.021
   * - 12
     - ``fa53bcb``
     - attempt 1: run 9 with the hub's region released after global placement and the test pins back on the south
       edge (x = 1,000 to 1,450 um)
     - 549 (667): south strip 235, west strip 153, over ``u_part2`` 139 (one reset net), east strip 19, horizontal
       channel 1
     - 0
     - +0.475, +0.101
   * - 13
     - ``20ebaf0``
     - attempt 3: attempt 2's order over the whole height of the west strip, the derotator and copy in the corner
       and the band above the capture buffers
     - 16,205 (64,191): west strip 9,522, south strip 4,382, over ``u_part2`` 1,999
     - 90 (52)
     - -0.408, +0.029
   * - 14
     - ``f7e278b``
     - attempt 1: the hub also in the band above the SRAMs to the east strip, the core reset synchronizer in the hub
     - 2,993 (7,695): west strip 2,549 at the corner, south strip 444
     - 0
     - -0.642 (recovery at the combiner), -0.033
   * - 15
     - ``c094fec``
     - attempt 1: the band ends at x = 2,300 um, the synchronizer back at the level of the horizontal channel
     - 1,726 (4,311): west strip 1,541 at the corner, south strip 185
     - 0
     - +0.039, +0.003
   * - 16
     - ``76720b2``
     - attempt 1: run 12's hub box, the SRAMs ending at x = 3,180 um, global route with the flow route stage's
       rounds against congestion
     - 228 (333): west strip 138 and south strip 89 at the corner's mouth, east strip 1; none in the channels
     - 0
     - +0.548, +0.101
   * - 17
     - ``dcb236a``
     - attempt 1: cells at the corner's mouth (x = 150 to 470 um, y = 150 to 336 um) held to 30% of its rows
     - 533 (719): south strip 207, west strip 176, over ``u_part3`` 139 (one net), east strip 10
     - 0
     - +0.421, +0.103
   * - 18
     - ``3546790``
     - attempt 1: run 16 with the packet decoder's host side (host interface, parser, the streams' FIFOs, host
       reset synchronizer) held beside the host pins on the north edge
     - 3,217 (9,162): west strip 3,205, worst row at the corner 1,174 upright wires against 847
     - 0
     - +0.313, +0.026

In runs 12, 16, 17 and 18 a detailed route followed (``route.tcl``, which first routes globally once more for the
guides): run 12 ended with one violation, a TopMetal1 spacing fault of the code store's grid against the core edge's
supply at x = 3,196.5 um, which run 16 removed by ending the SRAMs 10 um further west; runs 16, 17 and 18 ended with
no violation, in 10 and 13 s of routing for runs 16 and 17 and 12 minutes for run 18. The global route of the
route stage left 64, 124, 535 and 2,739 gcells over capacity in runs 12, 16, 17 and 18.
Partition inputs had at least +0.975, +1.364 and +1.146 ns at the slow corner after global route, and ``rst_n``
+0.975, +1.608 and +1.146 ns. In run 16 the clock reached 3.21 ns of insertion at most, against 3.48 ns in run 7.
The boundary nets across the vertical channel that the earlier trial's pass rows count were 2 in its south half and
1 in its north half in run 16.

Runs 8 to 10 held the units in their regions through the clock tree and the repair, which the placer treats as
fences, so their timing and part of their congestion come from buffers kept out of the regions; from run 11 the
regions guide global placement alone. Along the west strip (attempt 2, runs 10 and 11) the stack of the units in the
order with the fewest nets between units did worse than run 7: regions at the placement density packed the strip's
lower four fifths, and every row there was over capacity. Spreading them over the whole strip and moving the
derotator into the south strip (attempt 3, run 13) did no better. The hub in the south strip's west part, with the
SRAMs moved east so that it has 1,452 um of the strip (attempt 1), left the west strip only the nets to the relays,
the strip-end buffers and the host pins, and from run 12 on the die was near its capacity. What is left over
capacity sits at the corner's mouth, where the hub's nets turn up the west strip between capture buffer A's halo and
``u_part2``. Bands above the SRAMs that spread the hub east (runs 14 and 15) and a partial blockage at the mouth
(run 17) each crowded the corner more. Holding the packet decoder's host side beside the host pins (run 18), as the
specification registers each port next to its pins, sent the streams' FIFO nets up the whole west strip and left
3,217 gcells over capacity, so run 16 keeps the host port registers in the hub, about 2 mm from their pins.

The trial does not pass: run 16, the best, meets every row but the first, with 228 gcells over their adjusted
capacity after the global route of its repair stage (124 after the detailed route stage's own global route) and
none in the channels. By the same count the layout of release 1.2 at 80 um, which routes without a violation, leaves
4,688 gcells over capacity in its route stage's global route. The attempts spent, the boundary is not built, the
channels stay at 80 um, and the miss stays listed with run 16's figures. Run 16 also moves the SRAMs away from the
reviewed floorplan and leaves the host port registers about 2 mm from their pins (design review cases 33 to 41).

Not run or not checked: static drop over the moved SRAMs, hold beyond the stage summary, the shift and BIST modes,
peak memory, and a repeat of any run.

.. figure:: ../doc/images/route_trial_plan_run16.png
   :width: 100%

   Run 16 after global route (``76720b2``, drawn by ``flow/trial/congestion_map.py``): gcells over their adjusted
   capacity in red, the drawn runs and the TopMetal2 route guides longer than 50 um in green, and the regions that
   stay in the DEF in blue.

.. figure:: ../doc/images/route_trial_plan_run11.png
   :width: 100%

   Run 11 after global route (``e1fcd29``), the units stacked along the west strip.

.. figure:: ../doc/images/route_trial_plan_run13.png
   :width: 100%

   Run 13 after global route (``20ebaf0``), the units spread over the whole west strip with the derotator in the
   south strip.

Layout repair buffers
---------------------

Of the top's 32,961 final cells, 10,103 are buffers, inverters and diodes that the layout flow added, and they
draw 6.006 mW of the top's full-load power (``make signoff`` at ``04ed49c``, whose layouts are those of
``d9d978e``). The flow names each such cell after the repair that made it, so ``scripts/repair_buffers`` counts
them by name in each stage's DEF file of that run's ``build/``, and takes their power from the sign-off's power
run on the full workload. The table below is its output::

    scripts/repair_buffers --power build/signoff/sefton_erg-workload/power/instances.tsv \
        global_place=build/flow/sefton_erg/global_place.def place=build/flow/sefton_erg/place.def ... \
        final=build/flow/sefton_erg/final.def

.. list-table::
   :header-rows: 1

   * - Repair (cell names)
     - global_place
     - place
     - clock
     - groute
     - route
     - final
     - Power of final (mW)
   * - setup repair (``rebuffer``)
     - 6,357
     - 4,807
     - 4,573
     - 4,573
     - 4,573
     - 5,685
     - 3.555
   * - hold repair (``hold``)
     - 0
     - 5
     - 397
     - 1,159
     - 1,159
     - 1,987
     - 0.199
   * - slew repair (``load_slew``)
     - 969
     - 874
     - 696
     - 767
     - 767
     - 772
     - 0.635
   * - wire length repair (``max_length``)
     - 1,232
     - 1,070
     - 749
     - 749
     - 749
     - 749
     - 0.980
   * - fanout repair (``fanout``)
     - 281
     - 239
     - 208
     - 494
     - 494
     - 494
     - 0.120
   * - load repair (``max_cap``)
     - 192
     - 169
     - 147
     - 148
     - 148
     - 152
     - 0.323
   * - input port buffers (``input``)
     - 90
     - 90
     - 90
     - 90
     - 90
     - 90
     - 0.144
   * - output port buffers (``output``)
     - 113
     - 113
     - 113
     - 113
     - 113
     - 113
     - 0.051
   * - antenna diodes (``ANTENNA``)
     - 0
     - 0
     - 0
     - 2
     - 52
     - 61
     - 0.000
   * - all
     - 9,234
     - 7,367
     - 6,973
     - 8,095
     - 8,145
     - 10,103
     - 6.006

What the table shows, read with each stage's log:

- The ``rebuffer`` cells, named as setup repair, are mostly not made by it. Timing-driven global placement
  buffers nets inside itself and keeps what it inserts (``GPL-0107``, 14.15% more area at its first timing
  pass), and 6,357 such cells stand after global placement, when the electrical repair that follows has named
  its own 2,674 by their kind. The place stage's setup repair then removed
  2,207 buffers of every kind and inserted 430, leaving 4,807. The final stage's setup repair on the routed,
  extracted layout inserted 1,112 more (69 endpoints under its 0.15 ns margin). Together they are 5,685 cells
  and 3.555 mW, 59% of the repair buffers' power.
- Hold repair added 1,987 cells for 0.199 mW: 5 at placement, 392 more by the clock stage, 762 at global
  route and 828 in the final stage's hold repair in the shift mode, where every root takes the test clock and
  the crossings between the three clocks become paths.
- Slew, wire-length, fanout and load repair together hold 2,167 cells and 2.058 mW. The place stage's electrical
  repair inserted 2,674 of them in 1,778 nets after global placement, and the setup repair that follows it
  removed some; few were added later.
- Port buffers (203) and antenna diodes (61) are small in count and power.

What the new floorplan does to them: the planned boundary was laid out only as the route trial with stand-in
partitions, to global route, so only the global-route counts compare. The trial's netlist is the top's
synthesized netlist with the partitions' connections of the planned boundary and relay buffers on shared input nets
(``flow/trial/netlist.py``), so the top's own logic is the same but the nets across the channels are fewer and
the channels narrower:

.. list-table::
   :header-rows: 1

   * - Repair (cell names)
     - 80 um, 04ed49c
     - trial run 5
     - trial run 6
     - trial run 7
   * - setup repair (``rebuffer``)
     - 4,573
     - 4,255
     - 4,244
     - 4,127
   * - hold repair (``hold``)
     - 1,159
     - 1,000
     - 1,165
     - 1,175
   * - slew repair (``load_slew``)
     - 767
     - 379
     - 982
     - 395
   * - wire length repair (``max_length``)
     - 749
     - 500
     - 561
     - 516
   * - fanout repair (``fanout``)
     - 494
     - 429
     - 361
     - 437
   * - load repair (``max_cap``)
     - 148
     - 106
     - 169
     - 102
   * - input port buffers (``input``)
     - 90
     - 96
     - 97
     - 96
   * - output port buffers (``output``)
     - 113
     - 113
     - 105
     - 105
   * - antenna diodes (``ANTENNA``)
     - 2
     - 0
     - 0
     - 0
   * - all
     - 8,095
     - 6,878
     - 7,684
     - 6,953

Run 7 of the trial had 1,142 fewer repair buffers at global route than the 80 um layout (14% fewer), most of them in
slew repair (372 fewer), the cells named as setup repair (446) and wire-length repair (233), which follow the
nets' length, and the planned boundary takes nets out of the channels. Hold
repair is about the same (1,175 against 1,159), because it follows the clock tree's spread and not the nets'
length. Run 6, whose packet decoder region stretched the decoder's nets over the whole west strip, had 215 more
slew repair cells than the 80 um layout, so a placement that lengthens nets gives the savings back at once.
The final stage's setup and hold repair, which add 1,940 of the 10,103 cells at 80 um, were not reached by the
trial. No layout of the planned boundary was routed or measured for power, so its effect on the 6.0 mW is not
known beyond these counts.

Layout repair buffers of the layout of 98e9311
----------------------------------------------

The same count on the layouts of ``98e9311`` (``runs/tracking_stop.rst``), from the stage DEF files of that build
and the power run of ``make power-runs`` on the full workload there. Of the top's 33,535 final cells, 10,580 are
repair buffers, inverters and diodes, and they draw 6.791 mW of the top's 37.550 mW at full load. The command is the
one above; its output:

.. list-table::
   :header-rows: 1

   * - Repair (cell names)
     - global_place
     - place
     - clock
     - groute
     - route
     - final
     - Power of final (mW)
   * - setup repair (``rebuffer``)
     - 6,400
     - 5,236
     - 4,801
     - 4,800
     - 4,800
     - 6,082
     - 3.913
   * - hold repair (``hold``)
     - 0
     - 6
     - 366
     - 1,107
     - 1,107
     - 2,336
     - 0.358
   * - slew repair (``load_slew``)
     - 837
     - 777
     - 597
     - 630
     - 630
     - 645
     - 0.675
   * - wire length repair (``max_length``)
     - 1,322
     - 1,121
     - 797
     - 797
     - 797
     - 797
     - 1.304
   * - fanout repair (``fanout``)
     - 264
     - 222
     - 180
     - 285
     - 285
     - 285
     - 0.049
   * - load repair (``max_cap``)
     - 215
     - 200
     - 171
     - 176
     - 176
     - 180
     - 0.335
   * - input port buffers (``input``)
     - 90
     - 90
     - 90
     - 90
     - 90
     - 90
     - 0.099
   * - output port buffers (``output``)
     - 113
     - 113
     - 113
     - 113
     - 113
     - 113
     - 0.057
   * - antenna diodes (``ANTENNA``)
     - 0
     - 0
     - 0
     - 9
     - 45
     - 52
     - 0.000
   * - all
     - 9,241
     - 7,765
     - 7,115
     - 8,007
     - 8,043
     - 10,580
     - 6.791

Layout repair buffers of the layout of ec95364
----------------------------------------------

The same count on the layouts of ``ec95364`` (``runs/step_fetch.rst``), from the stage DEF files of that build and
the power run of ``make power-runs`` on the full workload there. Of the top's 33,255 final cells, 10,276 are repair
buffers, inverters and diodes, and they draw 6.903 mW of the top's 37.728 mW at full load. The command is the one
above; its output:

.. list-table::
   :header-rows: 1

   * - Repair (cell names)
     - global_place
     - place
     - clock
     - groute
     - route
     - final
     - Power of final (mW)
   * - setup repair (``rebuffer``)
     - 6,627
     - 5,014
     - 4,848
     - 4,844
     - 4,844
     - 6,084
     - 4.011
   * - hold repair (``hold``)
     - 0
     - 6
     - 259
     - 854
     - 854
     - 1,642
     - 0.268
   * - slew repair (``load_slew``)
     - 1,344
     - 1,177
     - 885
     - 922
     - 922
     - 964
     - 0.947
   * - wire length repair (``max_length``)
     - 1,348
     - 1,202
     - 801
     - 801
     - 801
     - 801
     - 1.109
   * - fanout repair (``fanout``)
     - 320
     - 270
     - 190
     - 292
     - 292
     - 292
     - 0.115
   * - load repair (``max_cap``)
     - 281
     - 258
     - 217
     - 217
     - 217
     - 232
     - 0.214
   * - input port buffers (``input``)
     - 90
     - 90
     - 90
     - 90
     - 90
     - 90
     - 0.187
   * - output port buffers (``output``)
     - 113
     - 113
     - 113
     - 113
     - 113
     - 113
     - 0.052
   * - antenna diodes (``ANTENNA``)
     - 0
     - 0
     - 0
     - 3
     - 54
     - 58
     - 0.000
   * - all
     - 10,123
     - 8,130
     - 7,403
     - 8,136
     - 8,187
     - 10,276
     - 6.903
