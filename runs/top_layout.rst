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
