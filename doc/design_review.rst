Design review
=============

The plan was reviewed before design work by readers who had no part in it and had only the requirements and
the plan. They worked concrete cases through it and reported the faults that they could show. A second reading
of the plan added cases 13 to 16, and a review of the power plan against the requirements and the plan added
cases 18 and 19. A review of the move of the carrier restore into the targets, read against the requirements, the
plan and the changed RTL, model and specification, added cases 21 to 24, and the bench found case 20 in the same
change. Each row gives the failing case, its severity, the fix now in the design and
the test or run that covers it. The runs are those of the top-level testbench (``+test=NAME``) and the flow's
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
     - Each FIFO is reset as a unit from either domain's reset, and both handshakes stay low while either side
       is in reset.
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
