Design review
=============

The plan was reviewed before design work by readers who had no part in it and had only the requirements and
the plan. They worked concrete cases through it and reported the faults that they could show. A second reading
of the plan added cases 13 to 16, and a review of the power plan against the requirements and the plan added
cases 18 and 19. A review of the move of the carrier restore into the targets, read against the requirements, the
plan and the changed RTL, model and specification, added cases 21 to 24, and the bench found case 20 in the same
change. A review of the planned boundary for 40 um channels (the specification's "Planned boundary for 40 um
channels" and the interface's "Register frames at the planned boundary"), read against the requirements, the rest
of both documents and the present RTL, added cases 25 to 32. A review of the placement plan for the route trial (the specification's "Placement of the
top's units"), read against the requirements, the plan, the specification's floorplan and the trial's records, added
cases 33 to 41. Each row gives the failing case, its severity, the fix
now in the design and the test or run that covers it. The boundary of cases 25 to 32 is planned and not yet built,
so their fix column gives the answer now in the plan. Cases 28 to 30 rest on the route trial of the specification
("Route trial" under "Planned boundary for 40 um channels"), which must pass before the boundary's RTL is written
and did not pass over the four attempts that the run record "Top layout to GDS" gives, so the boundary is not built.
The runs are those of the top-level testbench (``+test=NAME``) and the flow's
reports; the README's results table says which of them pass at its commit.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A radar 10 to 20 ppm fast needs slightly more than one chip a cycle, so every 50,000 to 100,000 cycles
       two boundaries fall in one cycle. A one-bit select drops a chip, the captured period is one chip short
       and the check fails; a 24-bit step for two samples cannot express 1.0 chip a cycle.
     - serious
     - The step is per sample and each sample's carry marks a boundary; chip decision, correlators and capture
       take two chips a cycle.
     - ``+test=fast_chip`` (0.5% fast, a double boundary every 200 cycles, lock held over several periods)
   * - R2
     - A frame step that moves a delay by a chip or more needs words that the prefetch buffer does not hold;
       with three or four targets on one single-port code copy the last target's words arrive 5 to 9 cycles
       late, so 10 to 18 samples a target are wrong at every step.
     - serious
     - After ``seq_fetch`` each target fetches the words for its new delay into a second word pair, which
       takes over at ``seq_apply``; ``seq_fetch`` leads by at least 64 cycles.
     - ``+test=delay_steps``, compared sample by sample with the model
   * - R3
     - A core reset in mid-packet left ``cfg_tready`` high and replayed old words; a host reset moved a Gray
       pointer by several bits, so ``sts_tvalid`` offered stale words.
     - serious
     - Each FIFO is reset as a unit. Each side is cleared at once by its own domain's reset and, at an edge of
       its own clock, by the other domain's reset through a synchronizer, and a handshake holds each side until
       the other has cleared. Both handshakes stay low until both sides restart, from the fifth ``host_clk``
       edge after ``core_rst_n`` falls.
     - ``+test=reset_core``, ``+test=reset_host``
   * - R4
     - The SRAM needs both enables low in the cycle before and after a change of ``A_BIST_EN``; a prefetch read
       next to the edge, or a stale request just after exit, broke it, and no timing arc shows it.
     - serious
     - The BIST controller holds wrappers and arbiters idle one cycle either side of the edge, frame table writes
       during BIST are refused, and every wrapper asserts the rule.
     - ``+test=bist`` with targets active, and the wrapper assertions in every run
   * - R5
     - Scanned reset synchronizers take shifted data, and a 0 clears every asynchronously reset flop of the domain
       during shift.
     - serious
     - The synchronizers' stages are left out of the scan chains, so no shifted data reaches them; in test mode
       each port, held inactive during shift, resets its domain through them. A mux on ``test_mode`` after the
       stages, the fix first planned, also met R5, but beside the clock muxes it kept synthesis from gating any
       top register (4.2% of the top's flops behind gates).
     - scan shift simulation of every chain on the final netlist
   * - R6
     - The derotator removes the carrier offset, and echoes built from the code leave without it, so a target at
       +5.13 kHz with a 77 kHz offset reads about -140 m/s.
     - serious
     - Each target adds the carrier phase, advanced by the pipeline latency, to its Doppler table address
       (cases 20 to 23). Up to ``034bdde`` the combiner rotated the summed echo by that phase instead.
     - ``+test=carrier``, compared with the model
   * - R7
     - Four identical partitions on one register bus all take every frame table write, so twelve targets
       collapse to three, and an 8-bit address cannot map a 256 x 48 table as 32-bit words.
     - serious
     - The top drives a separate ``reg_wr`` and ``reg_rd`` to each partition; the table is written through an
       entry address and two data registers, the high word storing the whole entry.
     - ``+test=workload`` (every target distinct)
   * - R8
     - The top grid on TopMetal1 and TopMetal2 does not reach the top SRAMs' upright Metal4 supply pins.
     - minor
     - Metal5 straps over the three top SRAMs, joined to TopMetal1.
     - the grid check at the top, and the unconnected-supply check in CI
   * - R9
     - The horizontal channel carries about 150 of its 166 tracks; a register read-back through it overflows.
     - minor
     - The read-back returns over the west column on TopMetal2; scan ports come from the strips.
     - global route of the top without overflow in the channels
   * - R10
     - Three gate levels in the partition need 2.1 to 2.3 ns against a 2.2 ns leg.
     - minor
     - Top leg 2.0 ns, partition leg 2.6 ns, still 4.6 ns against the 5.1 ns limit.
     - the flat insertion delay and skew script at every corner
   * - R11
     - A loop latency of 4 + 4 + 2 cycles left nothing in reserve against the limit of 10.
     - minor
     - 3 + 3 + 2 cycles, 10 allowed.
     - an assertion on the cycles from dump to NCO update
   * - R12
     - The sign-off cell limit is twice the estimate, so it would pass a design of 51,000 or 39,000 cells.
     - minor
     - None: the limit is a ceiling for synthesis variation. The project's own cell count holds the design to the
       estimates, and the outline fixed at RTL freeze catches growth.
     - the cell counts per level in the README
   * - 13
     - A code of 1,025 chips has a last word of one chip, so word 0 is needed one cycle after the position enters
       word 16, sooner than an SRAM read and arbitration can deliver it, in every echo and in the replica.
     - serious
     - Word 0 is kept in a register in each partition and in the replica reader and serves as the next word at
       the wrap. The shortest code is 256 chips.
     - ``+test=short_code``, compared with the model
   * - 14
     - A host reset in mid-packet left the decoder expecting payload, so the next header was written as data; a
       core reset with no packet open discarded the next whole packet.
     - serious
     - The host domain keeps an open-packet flag. After a core reset the decoder discards to ``cfg_tlast`` only if
       it is set; after a host reset the decoder takes the next word as a header.
     - ``+test=reset_core``, ``+test=reset_host``
   * - 15
     - With the partitions' clocks stopped in idle, a register write (which has no ready) is lost, and a root gate
       that closes as lock falls leaves the last echo sum on the outputs.
     - serious
     - The partition clock runs around every register access (the decoder waits for it), while BIST runs, and for
       64 cycles after lock ends, so the mute reaches the outputs.
     - ``+test=workload`` (the frame table is written while idle), loss of lock in ``+test=workload``
   * - 16
     - A core reset while the host reads a status packet truncated it, so the next packet joined the fragment; a
       host reset left the generator in mid-packet, so its tail read as a header.
     - serious
     - After a core reset an abort word with ``sts_tlast`` closes the open packet; after a host reset the
       generator drops the rest of the packet.
     - ``+test=reset_core``, ``+test=reset_host``
   * - 17
     - A core reset during memory BIST clears ``A_BIST_EN`` asynchronously one edge after a BIST access, against
       the SRAMs' rule that both enables are low in the cycle before and after ``A_BIST_EN`` changes. The word
       under access may be corrupted.
     - minor
     - ``A_BIST_EN`` has no reset. The reset clears the BIST access enables and raises the hold at once, and
       ``A_BIST_EN`` falls on the first edge of the BIST controller's clock after the release, one edge before the
       hold. The hold keeps the top's BIST clock and the partition's memory clocks running, and the wrappers assert
       the rule in reset too.
     - ``+test=bist +core_reset_at=1000`` (a core reset 1,000 cycles into a BIST, then a BIST that passes), with
       the rule checked by the wrappers and the bench's SRAM models
   * - 18
     - The carrier phase copy of the power plan reads ``kappa`` undelayed at the end of its 15-cycle line, but
       ``kappa`` changes in the same cycle as ``adj_strobe``. For the 15 pin cycles before every carrier update
       the copy steps with the new value where the derotator used the old one, so ``rho`` moves by 30 times the
       change and ends 30 ``cfreq`` off (about 10 table steps, 3.6 degrees, at a 77 kHz offset). When
       ``nco_run`` falls, ``kappa`` reloads ``CAR_STEP`` in the next cycle, and the last 14 unmuted echo cycles
       are rotated with it.
     - serious
     - The copy keeps its own ``kappa`` register, loaded while its delayed ``nco_run`` is low and at its
       delayed ``adj_strobe``, and uses the new value from that pin cycle on. ``adj`` can still be read
       undelayed, because it holds for the whole dump. The copy gains 24 registers, so the top has 4,520 and
       still 93.3% behind gates.
     - ``+test=carrier`` compared with the model over several carrier updates, and the loss of lock in
       ``+test=workload``
   * - 19
     - In lock the power plan closes the decision gate and masks only ``y_i0`` and ``y_i1``. The chip
       boundaries, middle flags and chip indices still come from the running tracking loop, so the second
       sample's sum switches between zero and the frozen ``chip_sum`` at every boundary, the history decoders
       follow, and the two 15-bit chip 0 comparators change with the chip index every cycle. The adders do not
       hold still, as the chip decision's budget of 0.1 mW in lock assumes.
     - minor
     - The boundary, middle and chip index inputs are ANDed with the decision enable register as well, so that
       every input of the chip decision is constant while its gate is closed.
     - the steady-state power check of ``+test=workload``, with the chip decision within its budget
   * - 20
     - The partition registered the carrier address at its boundary with ``trk_valid`` of the same pin cycle as
       the enable, but the address of pin cycle ``j`` arrives four cycles after its positions. At a loss of lock
       ``trk_valid`` fell while the addresses of the last four locked cycles were still on the pins, so those
       cycles' echoes were turned by a stale carrier phase (DAC samples a few LSB off the model).
     - serious
     - The boundary register takes the address when the positions' valid flag of the same samples, four cycles
       on inside the partition, is set.
     - ``+test=workload``, which loses lock at its end, compared with the model on every cycle
   * - 21
     - The carrier address moves by about 1.3 table steps a cycle at a 150 kHz offset. Staged once for the whole
       partition on the free-running clock and added straight into each target's table address, it would keep
       the adders and sine tables of a muted target switching at partial load, where the combiner's two tables on
       the same address drew 0.78 mW.
     - minor
     - Each target stages the address on its own gated clock before its adder, so that a muted target's tables
       hold still. The partition gains 20 registers.
     - the power check of ``+test=partial``
   * - 22
     - Without its input registers the combiner adds the four partitions' echo sums and saturates them before
       the first register at the top, on wires that cross the east column from the west partitions. The
       partition's output budget of 6.0 ns was derived for wire alone.
     - minor
     - The budget in the specification's "Port budgets" now holds the sum and saturation as well. The sum stays
       in one cycle while the top's sign-off and the flat timing check meet setup on these paths.
     - the top's sign-off slack and the flat timing check of ``make checks``
   * - 23
     - Each target's ``(u C) >>> 12`` rounds towards minus infinity. The combiner's rotation used to turn that
       bias of about -0.5 LSB a target with the carrier. It now stays a constant offset of about -0.5 LSB for each
       active target on I and Q (about -4 LSB with eight targets, -66 dBFS).
     - minor
     - Accepted, because the offset is no larger than the tone at the carrier offset that it replaces. The
       specification's echo equations state the arithmetic.
     - the model, whose vectors the bench compares on every cycle
   * - 24
     - The specification, the interface notes and the integration notes still gave the old latencies, chain
       lengths, channel nets and register counts in several places after the change.
     - minor
     - Corrected with the change: echo sums at ``j + 15``, the partition's mute 10 cycles deep, 176 nets along the
       horizontal channel, planned chains of 684 and 1,011 flops, and the sizes of the top and the block.
     - the floorplan check and the scan shift check, which read the chain table
   * - 25
     - The host reads partition 0's ``PART_STATUS`` (``0x1005``), and ``host_rst_n`` is low for one ``host_clk``
       cycle while the frame is on the bus. In the first cycle after ``cfg_tready`` rises the host sends a read of
       ``0x1100``. The packet parser is reset by either domain's reset and reaches its read state about 11 core
       cycles after ``host_rst_n`` rises, while the old frame's last return cycle reaches the top about 15 cycles
       after its issue. A return receiver kept on the core reset alone, as the plan has it, then reports the old
       return as the completion of the new read, and the response carries address ``0x1100`` with partition 0's
       status. A write packet in the same place is taken as done and never sent. The present bus returns its data
       three cycles after the pulse, before any new packet can arrive.
     - serious, blocks the RTL
     - Planned: the synchronized host reset clears only a request whose first beat has not left, and marks the
       frame in flight as stale. The counters stay on the core reset alone, so the stale frame finishes at the
       partition, the receiver drops its return without a completion, and the sender starts no frame until it is
       complete and 12 cycles have passed. Only a frame issued after the reset completes a request. The
       specification times the sender and receiver (return nibble ``k`` in ``s + 7 + k``), and the interface
       states the host's outcome.
     - ``+test=reset_host`` extended with a host reset of one ``host_clk`` cycle at each cycle of a partition read
       frame, followed in the first cycle after release by a read of another partition and, in a second pass, by
       a write to a partition, checking the response's address and value and the written register; an assertion
       that every completion follows an issue made after the last host reset (both in the specification's list
       of checks)
   * - 26
     - The interface puts a write into effect at the end of frame cycle 12 and reads the value of cycle 4, and says
       that a frame of any other length has no effect. At those cycles the partition must issue its internal pulse
       from the wrapper cells' copy of the last beat, before the wrapper has captured ``reg_sel`` of the next pin
       cycle. A frame of 12 beats that starts with ``0001`` is therefore carried out, and a read frame with
       ``reg_sel`` high for four cycles returns data while ``reg_sel`` is still high. The partition's root gate
       also opens only in the second cycle after the first beat leaves the wrapper, so a beat counter on the gated
       root clock would lose beat 0.
     - minor, blocks the RTL
     - Planned: the partition carries out a write at its 11th beat and a read at its 3rd, and ignores every
       further beat, and every beat of a frame with another first beat, until ``reg_sel`` falls. A frame that ends
       sooner has no effect. The delays and the host's latency stay as planned, which a later pulse would have
       lengthened by a cycle. The beat counter, the assembly registers and the return shift register run on the
       partition clock ahead of its root gate, beside the second input stage, and the carried-out beat opens the
       root gate as ``reg_wr`` and ``reg_rd`` do now.
     - a bench of ``echo_partition`` alone that sends the two frames of the interface and the malformed ones
       (12 beats, 4 beats, another first beat, cut at every beat, two frames without a gap) and checks the
       registers and ``reg_return`` against the rule; the partition's frame assertions
   * - 27
     - While idle, one packet writes partition 0's ``FT_HIGH`` (``0x1004``) and the next writes partition 1's
       ``TARGET_ENABLE`` (``0x1101``). The interface keeps a partition's clock requested until 15 cycles after its
       last beat, but also says the clock is requested as now, and the present partition bus holds the request of
       the last partition only. It moves to partition 1 when that frame is issued, 12 cycles after partition 0's
       first beat, so partition 0's clock stops after the edge that ends its frame cycle 12. The write lands, but
       the posted entry waits in its register until that clock next runs, and a core reset before then loses an
       entry that the interface says survives a core reset.
     - minor
     - Planned: each partition has its own hold count, loaded with 15 at each of its beats and return cycles, and
       its clock stays requested while a request to it waits or its count runs. The interface no longer says "as
       now" and states the request for each partition.
     - ``+test=workload`` extended with a frame-table write to one partition followed at once by a write to
       another while idle, then a core reset before lock, with the echoes compared with the model after lock; an
       assertion that each partition's clock enable is high for 15 cycles after its last beat or return cycle
   * - 28
     - The plan lays the TopMetal2 straps at offsets of 15 um (VDD) and 60 um (VSS), mirror-symmetric about
       y = 1,240 um. The top's grid script counts its offset from the core's lower edge (11.34 um) to a strap's
       centre and lays VSS first, with VDD 45 um above (VSS centres at 31.34 um plus multiples of 100 um in the
       layout of ``d9d978e``). Read that way, an offset of 15 puts the centres at 26.34 and 71.34 um, and only 115
       partition heights lie under a free 4 um track in both rows, against 158 pins. The offsets are symmetric only
       as lower strap edges in die coordinates (centres 17.5 and 62.5 um, a grid offset of 6.16 um). There every
       5 um strap takes three tracks with their 2 um spacing, so a row keeps 167 free heights and not 172 (93 and
       65 nets are then 56% and 39%). The lowest strap's centred 25 um edge bus would also reach down to y = 5 um
       and be cut to 18.7 um at the core edge.
     - minor
     - Planned: VSS centres at 67.5 + 100k um and VDD at 12.5 + 100k um in die coordinates, laid with a grid
       offset of 56.16 um, mirror-symmetric about y = 1,240 um. Each strap covers two tracks, and the horizontal
       channel keeps all 10 of its TopMetal2 tracks. The lowest edge bus spans y = 55 to 80 um, so none is cut.
       The north VDD edge bus lies over the north row and closes the heights from 834 to 870 um, so 176 heights
       are free in both rows, and the specification places every pin on one of them (53% and 37% of a row).
       The top's static drop is judged again at the first layout of the boundary.
     - the route trial of the specification; the floorplan check, extended to test every partition pin height
       against the TopMetal2 straps in both rows; the static drop check of the top in sign-off (share 1%, 0.845%
       on VDD at ``d9d978e``)
   * - 29
     - The plan routes every bus of the east column and the west column's echo sums through two columns of via
       stacks in each half of the 40 um vertical channel (93 and 65 stacks a row), counted as 5 tracks a column
       against the 8 free TopMetal1 tracks of "Channel capacity". That figure counts 2.28 um track positions. The
       top's grid script puts TopMetal1 straps into the planned channel (x = 1,620 to 1,660 um) at centres of
       1,636.48 um (VSS, widened to 14 um) and 1,652.48 um (VDD, kept at 6 um because it comes within 1.8 um of
       the east column), as in the layout of ``d9d978e``. With TopMetal1's width and spacing of 1.64 um, one
       on-track TopMetal1 wire then fits in the whole channel (x = 1,622.54 or 1,624.82 um), so every stack stands
       in the west gap, and the 93 input nets a row pass beneath both straps and their vias to the rails at every
       row to reach the east column's pins. The same vias block Metal2 and Metal4 under the straps, about 28 of
       each layer's 95 tracks. Runs A and D of the run record "Top layout to GDS" held buses to TopMetal1 and
       TopMetal2 in this channel and stopped with TopMetal1 and TopMetal2 shorts there, and the global router saw
       about one TopMetal2 track a gcell over the partitions, where the plan puts pins on adjacent 4 um tracks.
     - serious, blocks the RTL
     - Planned: the grid script draws one pair of 10 um straps in the middle of the vertical channel (VSS at
       x = 1,627.6 to 1,637.6 um, VDD at 1,644.0 to 1,654.0 um, rail vias 6 um wide), in place of the two of the
       50.4 um pattern, and two stack columns beside the partition edges: the west column's echo sums at
       x = 1,624.82 um and the east column's inputs and return at 1,656.74 um. The stacks reach down to Metal5
       pins, hold one 1.9 um pad a 4 um track, and never pass under a strap. Counted by the wires that fit, each
       half has 63 Metal2, 63 Metal4 and 1 TopMetal1 track (127), and the planned 40 and 4 nets take 31% and
       3%. The route trial of the specification routes the top against the present abstract with the planned
       pins before any RTL, with its pass and the steps taken if it fails.
     - the route trial: no gcell over capacity in the channels or on TopMetal2 over the columns, net counts of
       each channel half within 60%, every stack in its column, and no detailed-route violation in the channels
       and the strips beside them; later the flow check of net counts after global routing
   * - 30
     - The plan feeds every partition from the west strip and relays only the code broadcast and the register
       bus. In the layout of ``d9d978e`` the registers that drive ``trk_pos0`` stand at (2,741, 321) and
       (3,044, 911) um and those of ``seq_step`` at about (2,510, 321) um, in the south and east strips. A position
       net from there reaches the north-east partition's west edge over about 2.45 mm west, up to 1.8 mm north and
       1.37 mm over the west column, some 5 mm, where the partition's 6.0 ns input budget covers about 2.9 mm.
       Left to the router, these nets would instead climb the vertical channel, which the plan counts with the top's
       40 nets and the stacks alone. The positions must still reach the pins in cycle ``j + 5``.
     - serious, blocks the RTL
     - Planned: a placement region in the west strip (x = 100 to 300 um, y = 1,040 to 1,440 um) holds
       ``position_advance``, ``frame_stepper`` and ``carrier_phase`` whole, the core reset synchronizer and the
       relays. The longest input route is then about 2.3 mm, and ``rst_n`` lies next to the channel with about
       1.5 mm. The cycle plan is unchanged (positions in ``j + 5``). The relay stage, paid for out of the
       combiner's delay so that the DAC output stays in ``j + 24``, is in reserve and is taken if the route trial
       or a later layout misses these paths.
     - the route trial's setup slack into and out of the region at the slow corner; then the top's sign-off slack
       on the partition input paths and the flat timing check; the flow check of net counts in the vertical
       channel
   * - 31
     - The plan proves the rebuilt position "for every position, increment and code length". Over free inputs
       that is false: ``trk_pos0`` of chip 5, fraction 100, with ``trk_inc1`` of 200 and ``trk_wrap1`` set
       rebuilds chip 0, fraction 300, an input that no top state sends. The rebuild itself is exact for every
       input that the top sends. With sample 0 in chip ``N - 1`` at fraction 500 and sample 1 in chip 0 at
       fraction 10, the increment is 22 and the rebuilt fraction 10 in chip 0. A sample 1 at position 0 gives the
       flag and fraction 0, and the first cycle after commit, a loss of lock and a code length change (made only
       in idle, with the positions held) add no case, because the partition needs no code length.
     - minor
     - Planned: the proof takes the inputs of ``position_advance`` (phase, chip below ``N``, ``N`` from 256 to
       32,768 with ``chip_minus_length`` equal to chip minus ``N``, step from 2^21 to 2^24 - 1) and compares the
       rebuilt position with the top's own ``trk_pos1``. The specification's list of checks says so, with the
       free-input case that no top state sends.
     - that proof, and the bench assertion on every cycle with ``trk_valid`` high
   * - 32
     - The plan's table of levers gave 1-bit frames a gain of 3 nets a partition and the loading of four frame
       tables with 4-bit frames 0.24 ms. The partition keeps 3 pins with 1-bit frames against 9, so 6 more are
       saved, and 4 x 513 writes of 12 cycles take 0.21 ms.
     - minor
     - Corrected in the specification's table of levers: 6 pins more saved a partition, and 0.21 ms for four
       frame tables with 4-bit frames.
     - none needed
   * - 33
     - The placement plan moves ``position_advance``, ``frame_stepper`` and the carrier phase copy out of the one
       region at the level of the horizontal channel that case 30 keeps them in. With the copy in the south-west
       corner, ``trk_rho1`` to ``u_part1`` (pin at h = 666 um, strip-end buffer at y = 1,926 um) runs 3.2 to 3.6 mm,
       against the 2.9 mm that the 6.0 ns budget was planned for. ``trk_valid`` and ``trk_locked`` come from
       ``u_track_loop``, not ``position_advance``, and in run 9 that path to ``u_part1`` had +0.075 ns.
     - serious
     - The plan holds every driver of a partition input in the hub of the south strip's west part and keeps the
       relay stage in reserve. The trial times every partition input at the slow corner on global-route wires:
       in run 16 the worst is +1.364 ns (``code_data`` through the relays) and ``rst_n`` +1.608 ns. Case 30's
       region stands only if the boundary is built as reviewed.
     - the trial's timing rows after global route (run record "Route trial of the placement plan"); the flat
       timing of a built boundary, not run
   * - 34
     - The plan gives no reset distribution. With the units held in regions through the clock tree and the repair,
       the core reset synchronizer's recovery to ``u_chip_nco.phase[0]`` misses by 6.34 ns in run 8 and to the
       combiner's DAC registers by 2.43 ns in run 9.
     - serious
     - The regions hold the units through global placement alone and are then released (from run 11), so that
       the repair can build the reset tree through them. The synchronizer stays at the level of the horizontal
       channel: moved into the hub in run 14, it missed recovery at the combiner by 0.642 ns. Run 16's whole-top
       setup, recovery included, is +0.548 ns.
     - the whole top's setup after global route in each run, with its worst path
   * - 35
     - The plan's figures behind its conclusion cannot be repeated: no committed script enumerates the 720 orders,
       the count between units is not defined, and the 2.3 ratio comes from run 7, where 44% of the tracking loop
       stood outside the west strip. Run 10, in the plan's order, counts 1,647 nets across its worst row after
       placement, not the 1,080 expected.
     - serious
     - The plan now gives the counts of each run's global-route DEF from ``crossings.py`` beside the router's
       figures, and drops the 127%, 295-net and 545 um estimates.
     - the plan's table, repeated by ``crossings.py`` on the named runs
   * - 36
     - The conclusion that no placement meets 80% rests on orders of six whole units along one strip. Neither a
       split unit nor an arrangement in two directions is counted, and 80% is not one of the trial's pass rows.
     - minor
     - The plan states what was counted and measured (runs 11 and 13 along the west strip, runs 12 and 16 in the
       south strip) and the trial is judged by its pass rows.
     - the run record's tables
   * - 37
     - The regions sized at the placement density end at y = 1,806 um and leave a fifth of the west strip empty,
       and the derotator's boxes hold it at 58.5%.
     - minor
     - Run 13 spread the regions over the whole strip at about 0.43 (worst row 1,268 against 847); the plan takes
       the hub instead.
     - runs 11 and 13
   * - 38
     - The unit labels give the fixed strip-end buffers to the units beside them: 86 of the 351 cells of
       ``position_advance`` and ``frame_stepper``, 40 of the copy's and 130 of the combiner's.
     - minor
     - The plan says so, and the regions take no fixed cell.
     - the plan's text; ``hold_units_in_boxes`` skips fixed cells
   * - 39
     - The carrier phase copy reads the loop filter's ``kappa`` and ``adj`` (56 nets) more than the derotator (35),
       so the plan's corner puts it 0.5 to 1.3 mm from its inputs.
     - minor
     - The table says so; in the hub the copy stands beside both.
     - the trial's whole-top setup after global route
   * - 40
     - Moving the SRAMs to the east end changes the reviewed floorplan (capture buffers nearest the west strip) and
       puts the 93 replica nets and the code broadcast about 2 mm from the tracking loop and the relays; the plan
       cites runs that the record did not yet hold, and names no stage for its counts.
     - minor
     - The plan states the move as a change to the reviewed floorplan. The replica and broadcast paths meet timing
       after global route in run 16, and the record gives every run and its stage.
     - the run record; a built boundary's sign-off, not run
   * - 41
     - The plan gives the east strip, which it finds above 80%, no plan; it leaves out the code writer's nets
       (149 to the west strip's units) and the code store's 84 to the test logic; and the packet decoder's host
       port registers stand at least 480 um, in the hub about 2 mm, from the host pins, against the
       specification's rule that each port is registered next to its pins.
     - minor
     - The pairs are added and the east strip's limit is stated (199 um, the die area goal). Run 18 held the
       packet decoder's host side beside the host pins and left 3,217 gcells over capacity, against run 16's 228,
       because the streams' FIFO nets then climb the whole west strip. Open: the host port registers stand in the
       hub in the best run.
     - run 18 (run record "Route trial of the placement plan"); not covered in the best run
