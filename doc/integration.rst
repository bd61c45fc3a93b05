Sefton-ERG integration
======================

Sefton-ERG is delivered to the chip as one hard block, ``sefton_erg``, with four placed copies of the hardened
partition ``echo_partition`` inside it. The ADC capture block feeds its west edge, the DAC drive block takes its
east edge, the host streams enter from the north and the test port from the south. The outline, pins, SRAM places,
supply taps, grid and clock tree below are taken from the layouts of both levels built from commit ``ec95364`` in an
empty build. The outline, SRAM places, supply taps and grid are those of release 1.0 (``fb78ae1``), but the top's
signal pins were placed again and many of them have moved. The sign-offs of both levels at ``629e91e`` give SIGNOFF
PASS on these layouts, and ``make handoff`` at ``0363870`` wrote their views (see "Hand-off views"), and ``make
release`` passed at both levels at ``ddabb90``, so they are release 1.4. A figure that names an earlier commit or
release was measured on that layout and has not been repeated on the present one. Ports, registers and packets are
given in the Sefton-ERG interface document.

Outline
-------

The block is a rectangle of 3,220 x 2,300 um (1.4:1, 7,406,000 um2). Coordinates below are in um from its
lower-left corner. The standard-cell rows run from (10.08, 11.34) to (3209.76, 2286.90). The block routes on
Metal1 to TopMetal2 and reserves every layer over its whole outline (see "Keep-outs").

.. list-table::
   :header-rows: 1

   * - Instance
     - Master
     - Lower-left corner
     - Orientation
   * - ``u_part0``
     - ``echo_partition`` (1,320 x 880 um)
     - (300, 1300)
     - R0
   * - ``u_part1``
     - ``echo_partition``
     - (1700, 1300)
     - R0
   * - ``u_part2``
     - ``echo_partition``
     - (300, 340)
     - MX
   * - ``u_part3``
     - ``echo_partition``
     - (1700, 340)
     - MX
   * - ``u_code_writer.u_capture_a.u_macro``
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - (310.08, 11.34)
     - MX
   * - ``u_code_writer.u_capture_b.u_macro``
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - (766.56, 11.34)
     - MX
   * - ``u_code_writer.u_master_code.u_macro``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - (1223.52, 11.34)
     - MX

Each partition holds two more SRAMs of its own (a 512x64 code copy and a 256x48 frame table).

Pins
----

Signal pins are 0.72 x 0.2 um on Metal3 on the west and east edges, and 0.2 x 0.72 um on Metal4 on the north and
south edges. The exception is ``core_clk``, a Metal3 pin of 0.6 x 2.0 um from x = 0 to 0.6, centred on the
horizontal channel between the partition rows. Every pin lies wholly inside the outline. Signal pins sit at a
pitch of 4.32 um on the west and east edges and 4.2 um on the north and south edges. Positions are pin centres
along the edge, y on the west and east edges and x on the north and south edges. The pin placer does not keep the
bits of a bus in order and interleaves some buses, so the tables give the span of each group. The LEF abstract
and the DEF of the hand-off give the place of every bit.

West edge (x = 0), Metal3:

.. list-table::
   :header-rows: 1

   * - Pins
     - Direction
     - Position (um)
   * - ``adc_q1[11:0]``
     - in
     - 740.64 to 844.32
   * - ``adc_i1[11:0]``
     - in
     - 783.84 to 852.96
   * - ``adc_i0[11:0]``
     - in
     - 831.36 to 896.16
   * - ``adc_q0[11:0]``
     - in
     - 865.92 to 943.68
   * - ``adc_valid``
     - in
     - 948.00
   * - ``core_rst_n``
     - in
     - 1081.92
   * - ``core_clk``
     - in
     - 1260.00

East edge (x = 3220), Metal3:

.. list-table::
   :header-rows: 1

   * - Pins
     - Direction
     - Position (um)
   * - ``dac_valid``
     - out
     - 1254.72
   * - ``dac_q1[13:0]``
     - out
     - 1259.04 to 1341.12
   * - ``dac_i1[13:0]``
     - out
     - 1310.88 to 1436.16
   * - ``dac_q0[13:0]``
     - out
     - 1332.48 to 1410.24
   * - ``dac_i0[13:0]``
     - out
     - 1440.48 to 1496.64

North edge (y = 2300), Metal4:

.. list-table::
   :header-rows: 1

   * - Pins
     - Direction
     - Position (um)
   * - ``sts_tvalid``
     - out
     - 89.88
   * - ``sts_tready``
     - in
     - 94.08
   * - ``sts_tlast``
     - out
     - 98.28
   * - ``sts_tdata`` bits 0 to 5, 14, 26 and 29 to 31
     - out
     - 102.48 to 144.48
   * - ``host_rst_n``
     - in
     - 148.68
   * - ``cfg_tvalid``
     - in
     - 152.88
   * - ``cfg_tready``
     - out
     - 157.08
   * - ``cfg_tlast``
     - in
     - 161.28
   * - ``cfg_tdata[31:0]``
     - in
     - 165.48 to 304.08
   * - ``sts_tdata[15]``, ``sts_tdata[12]``
     - out
     - 232.68, 236.88
   * - ``sts_tdata`` bits 10, 11, 13, 16 to 25, 27 and 28
     - out
     - 308.28 to 367.08
   * - ``host_clk``
     - in
     - 371.28
   * - ``sts_tdata[9:6]``
     - out
     - 375.48 to 388.08

South edge (y = 0), Metal4:

.. list-table::
   :header-rows: 1

   * - Pins
     - Direction
     - Position (um)
   * - ``scan_in[15:0]``
     - in
     - 2101.68 to 2164.68
   * - ``scan_out[3:0]``, ``scan_out[11:8]``
     - out
     - 2168.88 to 2198.28
   * - ``test_mode``
     - in
     - 2202.48
   * - ``scan_en``
     - in
     - 2206.68
   * - ``tck``
     - in
     - 2320.08
   * - ``scan_out[19:16]``
     - out
     - 2492.28 to 2504.88
   * - ``trst_n``
     - in
     - 2656.08
   * - ``tdo``
     - out
     - 2689.68
   * - ``tdi``
     - in
     - 2698.08
   * - ``tms``
     - in
     - 2702.28
   * - ``scan_out[7:4]``, ``scan_out[15:12]``
     - out
     - 3004.68 to 3034.08
   * - ``scan_in[19:16]``
     - in
     - 3084.48 to 3097.08

The ten supply pins are TopMetal2 shapes inside the outline, listed under "Supply".

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Pin
   * - ``core_clk``
     - 8.695 ns (115 MHz)
     - west edge, y = 1260.00, the centre of the channel between the partition rows
   * - ``host_clk``
     - 16.0 ns (62.5 MHz)
     - north edge, x = 371.28
   * - ``tck``
     - 40.0 ns (25 MHz)
     - south edge, x = 2320.08

The three clocks are asynchronous to each other. In test mode (``test_mode`` high) every clock root of the block
takes ``tck``.

Behind the ``core_clk`` pin a trunk of three levels of ``sg13g2_buf_16`` (``clock_trunk_*``) runs along the
horizontal channel: one buffer at the pin, one where the channels cross (x = 1620 um), and one beside each pair of
partition clock muxes (x = 760 um for the west column, 2090 um for the east). The buffer where the channels cross
also drives the top's own test clock mux, and behind that mux the tree passes the root gates of the power plan,
which stop every unit that a workload does not use (Sefton-ERG specification, section "Clock domains"). The ADC port
registers and ``dac_valid`` are on the free root. The DAC sample registers are behind the combiner's gate, which is
open from commit through lock and during memory BIST, and the DAC samples are zero while it is closed. Each
partition's clock passes its test clock mux and root gate, which stand in the channel beside its clock pin, then a
branch buffer and a delay cell (``u_partN_clock_delay*``) just ahead of the pin. The partition's clock pin is fixed
on its south edge, 436.38 um from its west corner, so the clock pins of all four partitions face the horizontal
channel. The branch buffer and the delay cell delay the partitions' sinks towards the top's own registers, which sit
behind their domain's root gate and then the gates that synthesis infers. The final stage of the layout chooses both
cells of each partition, among buffers and delay gates, on the extracted route, so that the four clock pins are
reached at nearly the same time (table below).

Every clock net that spans 800 um or more is routed on Metal5, TopMetal1 and TopMetal2 alone, without the tree's
non-default rule, because on the thin metals the wire resistance would set most of the insertion delay of the top's
registers. There are 47 such nets, among them the trunk nets that leave the buffer at the pin and the buffer where
the channels cross, five nets of the ``tck`` tree and the root net of ``host_clk``. In the final DEF they carry
19,954 um of Metal5, 16,297 um of TopMetal1 and 29,049 um of TopMetal2, and 66 um of Metal2 to Metal4 where they
reach their pins.

The clock-enable registers of a partition are clocked ahead of its root gate, so they are the earliest sinks of the
tree (``part_enable[3]`` at every corner, table below). The global-route stage puts a delay cell
(``early_clock_delay_*``) ahead of every top register clocked more than 0.25 ns before the median of the top's
registers, and chooses the cell that brings it nearest that median. On this layout no register was that early at
global route, so the final DEF has no such cell.

At the other end, the final stage shortens the buffer chains of the top's registers that come late on the extracted
route, 0.3 ns or more after their median before the final route and 0.2 ns or more on the extraction of that route.
On this layout it took no buffer out. The final stage also puts a delay gate ahead of any port register clocked more
than 0.4 ns before the port registers' mean, but on this layout none is that early, so no port register has one.

Data cross the ADC and DAC ports system-synchronously, so the trees of the ADC and DAC blocks must match this one. The
port budgets below count from the mean clock arrival over the top's own registers of the port's clock, as the sign-off
measures it on the layout, and the sign-off keeps every ``core_clk`` port register within 0.5 ns of that mean (table
below). Build the launch tree of the ADC block and the capture tree of the DAC block to the same mean arrival, from
the same chip-level clock point that drives ``core_clk``. A difference between those trees and this one is added to or
taken from the 3.9 ns and 3.5 ns budgets one for one. Because the minimum delays are 0 ns, the block was checked for
hold with ADC data that change no earlier than that mean arrival. An ADC block whose tree is earlier than this one
therefore needs the difference as extra hold delay on its data.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow
     - Typical
     - Fast
     - Run
   * - Mean arrival over the top's ``core_clk`` registers (3,846)
     - 3.162 ns
     - 1.992 ns
     - 1.322 ns
     - sign-off of the top at ``629e91e``
   * - Largest distance of a ``core_clk`` port register (113 registers) from that mean
     - 0.220 ns
     - 0.175 ns
     - 0.135 ns
     - sign-off of the top at ``629e91e``
   * - Earliest ``core_clk`` sink (flop or SRAM clock pin, flat)
     - 3.143 ns
     - 1.940 ns
     - 1.267 ns
     - clock insertion check (``make check-clock``) at ``629e91e``
   * - Latest ``core_clk`` sink (flop or SRAM clock pin, flat)
     - 3.763 ns
     - 2.340 ns
     - 1.550 ns
     - clock insertion check (``make check-clock``) at ``629e91e``
   * - Skew over every ``core_clk`` sink, flat
     - 0.620 ns
     - 0.399 ns
     - 0.283 ns
     - clock insertion check (``make check-clock``) at ``629e91e``
   * - Mean arrival over the ``host_clk`` registers (240, of which 77 are port registers)
     - 1.283 ns
     - 0.795 ns
     - 0.519 ns
     - sign-off of the top at ``629e91e``
   * - Mean arrival over the ``tck`` registers (72, of which 10 are port registers)
     - 3.164 ns
     - 1.988 ns
     - 1.322 ns
     - sign-off of the top at ``629e91e``

The specification's limits are 5.1 ns of insertion delay from the ``core_clk`` pin to any flop or SRAM clock pin
and 0.7 ns of skew over them, at each corner. The block meets both at every corner (table above). The flat timing
check (``make check-flat-timing``) at ``629e91e`` meets setup and hold in every mode at the slow and fast corners,
with a worst setup slack of 0.14 ns (``func`` and ``bist``, slow) and a worst hold slack of 0.05 ns (every mode,
fast). The earliest and latest sinks of the table above are these clock pins:

.. list-table::
   :header-rows: 1

   * - Corner
     - Earliest sink
     - Latest sink
   * - Slow
     - ``u_clock_control.part_enable[3]$_DFF_PN0_/CLK``
     - ``u_packet_decoder.u_parser.header[25]$_DFFE_PP_/CLK``
   * - Typical
     - ``u_clock_control.part_enable[3]$_DFF_PN0_/CLK``
     - ``u_packet_decoder.u_parser.header[25]$_DFFE_PP_/CLK``
   * - Fast
     - ``u_clock_control.part_enable[3]$_DFF_PN0_/CLK``
     - ``u_packet_decoder.u_status_generator.event_periods[16]$_DFFE_PP_/CLK``

The leg from the pin to each partition's clock pin, the branch buffer and delay cell included, is 1.866 to
1.945 ns at the slow corner against its budget of 2.0 ns, and the leg inside each partition 1.704 to 1.707 ns
against 2.6 ns (same check). The arrivals carry the 5% derates of the functional constraints. The check writes
every sink's early and late arrival to ``build/checks/clock/sinks.CORNER.txt`` if you need the arrival at a
particular register.

.. list-table::
   :header-rows: 1

   * - Partition
     - Branch buffer after the root gate
     - Delay cell at the clock pin
     - Top leg, slow
     - Partition leg, slow
   * - ``u_part0``
     - sg13g2_buf_16
     - sg13g2_dlygate4sd2_1
     - 1.945 ns
     - 1.705 ns
   * - ``u_part1``
     - sg13g2_buf_16
     - sg13g2_dlygate4sd2_1
     - 1.892 ns
     - 1.707 ns
   * - ``u_part2``
     - sg13g2_buf_16
     - sg13g2_dlygate4sd2_1
     - 1.878 ns
     - 1.704 ns
   * - ``u_part3``
     - sg13g2_buf_16
     - sg13g2_dlygate4sd2_1
     - 1.866 ns
     - 1.706 ns

The cells are those of the final DEF, and the legs come from the clock insertion check (``make check-clock``) at
``629e91e``.

Port budgets
------------

Each budget is the external share of the period, counted from the mean clock arrival over the top's registers of its
clock (see "Clocks"). Minimum delays are 0 ns. Every input is taken as driven by ``sg13g2_buf_4`` and every output
as loaded with 15 fF. Every functional port is registered next to its pins, so the block's own share is the wire to
that register.

.. list-table::
   :header-rows: 1

   * - Ports
     - ``func`` and ``bist``
     - ``shift``
   * - ``adc_*``
     - input 3.9 ns on ``core_clk``
     - input 10 ns on ``tck``
   * - ``dac_*``
     - output 3.5 ns on ``core_clk``
     - output 10 ns on ``tck``
   * - ``cfg_*``, ``sts_*``
     - input and output 8 ns on ``host_clk``
     - input and output 10 ns on ``tck``
   * - ``scan_in``, ``scan_out``
     - input and output 4 ns on ``core_clk``
     - input and output 10 ns on ``tck``
   * - ``tms``, ``tdi``, ``tdo``
     - input and output 10 ns on ``tck``
     - input and output 10 ns on ``tck``
   * - ``scan_en``
     - held at 0
     - input 10 ns on ``tck``
   * - ``test_mode``
     - held at 0
     - held at 1
   * - ``core_rst_n``, ``host_rst_n``, ``trst_n``
     - 8 ns from the pin to its synchronizers, no hold check
     - the same

The scan ports keep a budget outside shift because the chains end on ``core_clk`` registers, whose values
nobody reads there. ``tdo`` changes on the falling edge of ``tck``. In ``bist`` the SRAMs' BIST ports are in use,
and the port budgets are those of ``func``.

Resets
------

Each clock domain has its own reset, asserted asynchronously at the pin and released through a two-stage
synchronizer in its domain. The clock of a domain must run for its reset to be released.

.. list-table::
   :header-rows: 1

   * - Reset
     - Released on
     - Resets
   * - ``core_rst_n``
     - ``core_clk``
     - the datapath, tracking, registers, memory BIST and the four partitions (their ``rst_n`` comes from this
       synchronizer), and the core side of both stream FIFOs
   * - ``host_rst_n``
     - ``host_clk``
     - the host side of both stream FIFOs, and the packet decoder through them
   * - ``trst_n``
     - ``tck``, and ``core_clk`` for the BIST controller's copy
     - the TAP, the partitions' wrapper modes, and a running memory BIST

The core leaves reset at the second rising edge of ``core_clk`` after ``core_rst_n`` rises, and the ADC pins are
first sampled at the third. Either stream reset also clears the other side of both FIFOs through a synchronizer
in the other domain, so ``cfg_tready`` rises only when both ``core_clk`` and ``host_clk`` are running and both
resets have been released.

Bring the block up in this order:

#. Hold ``core_rst_n``, ``host_rst_n`` and ``trst_n`` low while the clocks start. Assert ``trst_n`` even if you
   do not use the TAP, because the partitions' wrapper modes are held in the TAP and only a TAP reset, or five
   ``tck`` cycles with ``tms`` high, sets them to functional. Without a TAP you can tie ``trst_n`` low, which
   also keeps memory BIST from starting.
#. Release the resets in any order.
#. Wait for ``cfg_tready`` before you send the first configuration packet, load the registers and frame tables,
   and then set ``CONTROL.run``.

What a reset of one domain alone does to traffic in flight is given in the Sefton-ERG interface, section
"Resets". In test mode each port resets its domain through the same synchronizers on ``tck``, and you must hold
the three resets inactive while shifting.

Supply
------

The block has one supply, ``VDD`` and ``VSS``, at 1.2 V nominal. Supply enters at five taps a rail, each a
TopMetal2 pin of 10 um along the edge on one of the two outermost TopMetal2 straps of its rail, which are widened
to 25 um buses along the north and south edges.

.. list-table::
   :header-rows: 1

   * - Pin
     - Rail
     - Centre (x, y)
     - Shape (x by y)
   * - ``VDD_north_1``
     - VDD
     - (819.38, 2275.37)
     - 10 x 23.06 um
   * - ``VDD_north_2``
     - VDD
     - (1602.08, 2275.37)
     - 10 x 23.06 um
   * - ``VDD_north_3``
     - VDD
     - (2384.78, 2275.37)
     - 10 x 23.06 um
   * - ``VDD_south_1``
     - VDD
     - (1080.28, 76.34)
     - 10 x 25 um
   * - ``VDD_south_2``
     - VDD
     - (2123.88, 76.34)
     - 10 x 25 um
   * - ``VSS_north_1``
     - VSS
     - (1081.08, 2231.34)
     - 10 x 25 um
   * - ``VSS_north_2``
     - VSS
     - (2141.48, 2231.34)
     - 10 x 25 um
   * - ``VSS_south_1``
     - VSS
     - (815.98, 31.34)
     - 10 x 25 um
   * - ``VSS_south_2``
     - VSS
     - (1611.28, 31.34)
     - 10 x 25 um
   * - ``VSS_south_3``
     - VSS
     - (2406.58, 31.34)
     - 10 x 25 um

Inside, the grid has Metal1 rails, upright TopMetal1 straps at a pitch of 50.4 um a rail in the strips and
channels, Metal5 straps over the three top SRAMs, and horizontal TopMetal2 straps of 5 um across the whole die, at
a pitch of 100 um a rail. The TopMetal1 straps are drawn 14 um wide over vias of 6 um, except five of their 339
segments, which stay 6 um wide because a wider one would come within 1.8 um of a partition or of a strap of the
other rail. These are the ``VDD`` strap at x = 291.68 beside the west column of partitions and two straps of each
rail in the south strip between the top SRAMs (x = 745.28 and 756.14, 1198.88 and 1212.14). The ``VDD``
TopMetal2 straps lie at y = 76.34 + 100 k and span x = 36.68 to 3167.48, with the northernmost bus cut back to
the rows and centred at 2275.37. The ``VSS`` straps lie at y = 31.34 + 100 k and span x = 20.68 to 3201.88. The
TopMetal2 straps feed each partition's TopMetal1 supply pins, which are straps of 2.2 um at a pitch of 75.6 um.

The outermost bus on the north edge is ``VDD`` (y = 2263.84 to 2286.90) and on the south edge ``VSS`` (y = 18.84
to 43.84). TopMetal2 is the highest routing layer, so the chip can reach a tap only on TopMetal2 itself, by a
wire that crosses the margin between the edge and the bus, 13.1 um on the north edge and 18.8 um on the south
edge. That wire lies inside the outline, where the LEF abstract marks TopMetal2 as obstructed, so it has to be
drawn as part of the chip's supply plan and checked in the chip's DRC. The ``VSS`` taps on the north edge and the
``VDD`` taps on the south edge lie on the second bus, behind the full-length bus of the other rail, so such a wire
would short to that bus. They can be fed only from directly above (a pad opening or bump on the tap), or the taps
must be changed. Both points are open.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - Power at full load (tracking locked, all eight targets), typical corner
     - 103.8 mW over the steady state, with each partition at the 16.51 mW of its own run
     - sign-off of the top at ``629e91e``
   * - Static drop at full-load power, top
     - 0.849% on ``VDD`` (10.2 mV), 0.656% on ``VSS`` (7.87 mV), against its share of 1%
     - sign-off of the top at ``629e91e``
   * - Static drop at full-load power, partition
     - 0.063% on ``VDD``, 0.051% on ``VSS``, against its share of 0.6%
     - sign-off of the partition at ``629e91e``

The drop was computed with ideal sources on the ten tap shapes. The chip's own drop up to the taps adds to it,
and the specification's limit of 2% a rail at 1.25 times full-load power holds for the sum.

Keep-outs
---------

Nothing from the chip may be placed or routed over the block, on any layer, apart from the supply wires to the
taps described under "Supply". TopMetal2 is the highest routing layer of the kit, and the block uses it across the
whole outline (wire lengths from the top's final DEF of ``ec95364``):

- the supply straps and edge buses described under "Supply"
- signal wires of 108 nets, 65,681 um in all, among them parts of the west column's echo sums, which run over the
  east column of partitions
- clock wires of 53 nets, 31,343 um in all, 43 of them among the long clock nets described under "Clocks"
- routing blockages of 5 um along each long edge of the eight edge buses, because the kit wants 5 um between
  a TopMetal2 wire wider than 2.5 um and a signal wire that runs beside it for over 50 um, a rule that the
  technology LEF does not carry

Below TopMetal2 the partitions block Metal1 to TopMetal1 over their outlines, and the top's cells, SRAMs and
TopMetal1 straps fill the strips and channels. A chip TopMetal2 wire that runs along the north or south edge
outside the outline is at least 13.1 um (north) or 18.8 um (south) from the edge buses, which meets the same rule.

The GDS holds filler cells but no metal fill, so the chip's fill must cover the block. The sign-off does not check
density. The figures below are global densities over each level's outline from hand runs of the kit's density deck
on the GDS files of ``ec95364``, the top's merged with the partitions (run record "Extraction, edge buses and the
top's DRC", section "The extra decks and density on the layouts of ec95364"). Without fill, every layer but GatPoly
lies under the kit's minimum density and none over its maximum, and 800 x 800 um windows lie under 25% on Metal1 to
Metal5 at the top (33 to 40 windows a layer) and on Metal2 to Metal5 in the partition (6 a layer).

.. list-table::
   :header-rows: 1

   * - Layer
     - Kit's range
     - Partition (``ec95364``)
     - Top, merged (``ec95364``)
   * - Activ
     - 35% to 55%
     - 29.20%
     - 27.74%
   * - GatPoly
     - 15% at least
     - 18.45%
     - 18.71%
   * - Metal1
     - 35% to 60%
     - 25.23%
     - 23.22%
   * - Metal2
     - 35% to 60%
     - 13.75%
     - 12.99%
   * - Metal3
     - 35% to 60%
     - 14.41%
     - 14.48%
   * - Metal4
     - 35% to 60%
     - 18.08%
     - 17.93%
   * - Metal5
     - 35% to 60%
     - 7.33%
     - 9.90%
   * - TopMetal1
     - 25% to 70%
     - 6.72%
     - 24.18%
   * - TopMetal2
     - 25% to 70%
     - 0.00%
     - 19.18%

The kit's main DRC rules pass on the merged GDS of the top (sign-off of the top at ``629e91e``), with the partitions
and kit SRAMs checked as black boxes, and the partition is clean in its own run of the main rules (sign-off of the
partition at ``629e91e``). The sign-off's antenna check passes at both levels on the same runs. The partition's GDS
of ``ec95364`` passes all 862 of the kit's main and extra rules in a hand run with density (``signoff run --only
drc`` from a working copy of its configuration, 1,597 s), which marked density alone, in the same 32 places as on
the earlier layouts. On the top's merged GDS of ``ec95364``, with the partitions and kit SRAMs as black boxes, a
hand run found the front-end, well and back-end decks clean and ended five of the six extra decks. Four were clean,
and one marked 22 places of rule M3.d (minimum Metal3 area) on the edges of ``u_part0`` and ``u_part2``, each a
piece of a Via3 pad of the partition's own wire that the black box cuts. In the merged GDS each of those Metal3
shapes has 0.1449 um2 or more against the rule's 0.144 um2, and a flat DRC of the chip sees the whole shape. The
latch-up deck (LU.c and LU.c1) did not end in that run and is unchecked on these layouts. It was clean on the GDS of
release 1.2 after 195 minutes (run record "Extraction, edge buses and the top's DRC", sections "The extra decks and
density on the layouts of ec95364" and "The extra decks and density at release 1.2"). The kit's antenna deck,
changed so that it gives no credit to a diode that only a higher metal joins and computes every ratio without diodes
unless the net has one, found no violation on the merged GDS of the top of ``034bdde``, of ``fb78ae1`` and of
release 1.2. On the earlier layout of ``9ed0795`` the extra decks marked rule M2.d twice on the top, at Metal2 pads
of vias inside ``u_part3``, where the black box drops the partition's Metal2 wire under them (same run record). A
flat DRC of the chip sees the whole wire.

Test access
-----------

Test access is through the south edge: the TAP (``tck``, ``tms``, ``tdi``, ``tdo``, ``trst_n``), ``test_mode``,
``scan_en`` and twenty scan chains. Tie ``test_mode`` and ``scan_en`` low in functional use.

.. list-table::
   :header-rows: 1

   * - Chains
     - Ports
     - Scan flops
     - Planned chain length
   * - four a partition, partition ``p`` on bits ``4p`` to ``4p + 3``
     - ``scan_in[15:0]``, ``scan_out[15:0]``
     - 2,735 a partition
     - 684
   * - four of the top
     - ``scan_in[19:16]``, ``scan_out[19:16]``
     - 4,071
     - 1,011

Each level shares its scan flops evenly among its four chains, and every chain holds its level's planned length
to within 1% (Sefton-ERG specification, section "Test"). The top's chains are the longest, so a pattern takes
about 1,018 ``tck`` cycles (40.7 us at 25 MHz) to load. The layouts of ``ec95364`` stitch the top's chains at
1,017 to 1,018 flops, with 5 lockup latches (``scan_lockup_*``) where they pass from one clock root to the next,
and the partition's chains at 682 to 685 flops. The scan shift check of ``make checks`` at ``629e91e`` flushed
every chain of these final netlists at 25 MHz. The TAP's registers and the
reset synchronizers are not on the chains.

To shift, hold ``test_mode`` high, which gives every clock root ``tck``, hold the three resets inactive, and
drive ``scan_en`` high to shift and low to capture, both at 25 MHz. Clock gates are transparent while
``scan_en`` is high. The partitions keep their SRAMs idle in test mode. The TAP runs on ``tck`` too, so keep
``tms`` low while you shift and capture, which leaves the TAP in Run-Test/Idle and keeps the wrapper modes.

Each partition's boundary registers form its core test wrapper. Load the WRAPPER instruction to set each
partition's ``wrp_mode``: inward-facing to test a partition's core from its chains, outward-facing to test the
top's logic around it.

Memory BIST runs a March C- test of all eleven SRAMs at ``core_clk``, so ``core_clk`` must run and the core must
be out of reset. Start it by loading MBIST_RUN and updating its data register with 1, then read MBIST_STATUS until
its done bit is set. The run takes a little over 5,120 ``core_clk`` cycles (about 45 us), set by the 512-word
SRAMs at ten accesses a word. It ends tracking and overwrites every SRAM, so the host must load the frame tables
again afterwards. Instruction codes and register bits are in the Sefton-ERG interface, section "Test access
port".

You can stop a run with ``trst_n``, which leaves the done bit low, or with a core reset, which also clears
MBIST_STATUS. Either way the SRAMs leave BIST under their enable rule, because ``A_BIST_EN`` keeps its level
through a core reset and falls on the first edge of the BIST clock after the release. After a core reset in
mid-run the SRAMs' contents are undefined, so load the frame tables again. A partition's clock is stopped in reset,
so the first register access to a partition after such a reset waits until that partition's SRAMs have left
BIST.

The TAP uses the IEEE 1149.1 state machine and instruction protocol but has no boundary-scan register, and
``tdo`` is driven at all times. It must sit behind the chip's TAP or a TAP selection scheme. The manufacturer
field of its IDCODE (``0x05EF7001``) is zero and must be assigned at chip level.

Hand-off views
--------------

``make handoff`` writes the views of both levels from databases that already exist. It never starts the flow, so
build the routed partition and the top's final stage with its GDS first (``make top-gds``, which builds the
partition on the way). The target stops if a stage file or a corner's parasitics are missing or older than the
database. The rules stand in ``scripts/handoff.mk``. The hand-off of release 1.1 was written at commit ``c990916``
in the clean checkout where ``make signoff`` at ``034bdde`` had signed off the layouts (only documents changed
between the two commits). Its manifests give each file's checksum and commit. The views that the sign-off did not
read have not been taken through it. Release 1.1 therefore holds the layouts of ``034bdde``, whose partition has no
``trk_rho0`` and ``trk_rho1`` inputs and whose top pins differ from the tables above. ``make handoff`` at
``0b9e704``, in the checkout where ``make signoff`` at ``d9d978e`` ran (only documents changed between the two
commits), wrote the views of the layouts of ``d9d978e`` and passed its views check at both levels, but no release
run was made on them. Release 1.2 is commit ``04ed49c``, whose layouts are those of ``d9d978e``: ``make handoff``
wrote its views in the clean checkout where ``make signoff`` at ``04ed49c`` had signed off both levels, the views
check passed at both levels, and ``make release`` passed at both levels in the same checkout (run record "Release
1.2"). Its manifests name ``04ed49c`` with a clean working tree. ``make handoff`` at ``316dbb8`` wrote the views of
the layouts of ``a3d6f71``, on which no release run was made. Release 1.3 is commit ``aca0269``, whose layouts are
those of ``98e9311``: ``make handoff`` at ``d63ae4f`` wrote their views in the checkout where both levels had been
signed off, the views check passed at both levels, the manifests name ``d63ae4f`` with a clean working tree, and
``make release`` passed at both levels in the same checkout (run record "Release 1.3"). ``make handoff`` at
``0363870`` wrote the views of the layouts of ``ec95364`` from the build in which both levels were signed off at
``629e91e``, with a clean working tree, and the views check passed at both levels (19 files at the top and 17 in
the partition, each listed in its ``MANIFEST.tsv``). Release 1.4 is commit ``ddabb90``, whose layouts are those of
``ec95364``: ``make release`` passed at both levels at ``ddabb90`` in the same checkout (run record "Release 1.4"),
and the commits between ``0363870`` and ``ddabb90`` add tests, documents, run records and the pending list's
figures only.

``make handoff`` ends with a check of each level's views (``scripts/check_views``, also ``make check-views``).
The final DEF is its reference: the LEF must have the die's size and every pin with the same direction, use and
shapes, both netlists the DEF's ports and its cells without fillers, and each Liberty model the DEF's pins, an
arc at every output and the same arcs as the other corners. Every clock-to-output delay must fall from the slow
model to the typical one to the fast one, which shows a fast model written with the slow corner's delays. Each
SPEF must name the design and its ports, and every file must match its manifest. On the hand-off of release 1.1
both levels passed (``make check-views`` at ``fb99024``), as they did in ``make handoff`` at ``9b3c759`` in the
same checkout. Those runs checked the views of ``034bdde``. A
LEF with one pin moved by a track, the slow model under the fast name and a netlist with one port renamed each
failed (``make check-views-self-test``). The partition's LEF and Liberty files of the hand-off at ``0363870`` are
those that the top's sign-off at ``629e91e`` read from the partition's abstract stage (same SHA-256), so the check
covers them. In that hand-off all 420 clock-to-output tables of the partition and all 452 of the top fall from slow
to typical to fast. The check does not time the models against the sign-off's figures.

.. list-table::
   :header-rows: 1

   * - File in ``build/handoff/LEVEL/``
     - Contents
   * - ``LEVEL.odb``, ``LEVEL.def``
     - The database of the final stage (``route`` for the partition, ``final`` for the top) and its DEF
   * - ``LEVEL.gds``
     - The merged GDS, with the kit's cell and SRAM layouts and, at the top, the partition's
   * - ``LEVEL.lef``
     - The LEF abstract with its supply pins, obstructions covering every layer that the level occupies
   * - ``LEVEL_slow.lib``, ``LEVEL_typ.lib``, ``LEVEL_fast.lib``
     - Liberty timing models, one corner each, each written in a run of its own from that corner's parasitics
   * - ``LEVEL.v``, ``LEVEL.pg.v``
     - The final netlist without and with supply pins, without filler cells. The top's files end with the
       partition's netlist.
   * - ``LEVEL.slow.spef``, ``LEVEL.typ.spef``, ``LEVEL.fast.spef``
     - Extracted parasitics of each corner: one extraction with the kit's rules, whose capacitances the slow and
       fast files scale by 1.12 and 0.88 (``*C_UNIT``), with resistance unchanged. The sign-off extracts its own.
   * - ``sdc/func.sdc``, ``sdc/shift.sdc``, ``sdc/bist.sdc``
     - The constraints of each mode as the sign-off reads them, with every file that they source
   * - ``MANIFEST.tsv``
     - Every file with its size and SHA-256, the checksum of the database it came from, the commit and state of
       the working tree, and the installed path of each constraint file copied into ``sdc/``

``LEVEL`` is ``echo_partition`` or ``sefton_erg``. The logs of each run go to ``build/handoff/log/LEVEL/``. The
constraints place each port budget at the mean clock arrival of the layout that they are read with, through the
sign-off command's SDC script, which is copied beside them. Timing the block with them therefore needs a tool
that runs Tcl, such as OpenSTA. The copied ``common.sdc`` still sources that script from its installed path
(``/opt/signoff/sdc.tcl``), so point that line at the copy where the sign-off command is not installed.

Open points
-----------

- The taps are reached only by chip TopMetal2 inside the outline, and the inner ones (``VSS`` north, ``VDD``
  south) not at all from the edge.
- The block has no metal fill. On the layouts of ``ec95364`` every layer but GatPoly lies under the kit's minimum
  density (Metal2 at 12.99% of the top and 13.75% of the partition, against 35%).
- The Liberty models of both levels are checked against their layouts for pins and arcs (views written by
  ``make handoff`` at ``0363870``), but not timed against their sign-off.
- The kit's latch-up deck did not end on the top of ``ec95364``, and the changed antenna deck was run on neither
  level of these layouts. The other extra decks are clean at both levels but for markers that the top's black boxes
  make at the partitions' edges (see "Keep-outs").
- The TAP is not a chip-level IEEE 1149.1 TAP (no boundary-scan register, no manufacturer code).
- The scan chains are planned at 684 flops in the partition and 1,011 at the top. The top's are longer than the
  700 flops of the first estimate. The power plan does not reach the partial-load limit of 60% (Sefton-ERG
  specification, section "Budget"). Partial load drew 76.0% of full-load power, in total and in standard cells, in
  the power check of ``make checks`` at ``629e91e`` on the layouts of ``ec95364``. Every target that is not met yet
  stands in the pending list of the sign-off, with its figure.
