Sefton-ERG specification
========================

Sefton-ERG is the echo regenerator of an automotive radar target simulator. It sits between the
simulator's ADC capture block and its DAC drive block. It recovers the binary phase code of the radar's
PMCW transmission, tracks its chip timing and carrier offset, and synthesizes up to eight target echoes
from the decoded code, each with its own delay, Doppler shift and gain from a frame table that the host
loads. Because an echo is built from the decoded code and not from stored samples, its delay can reach a
full code period.

The design is built in IHP SG13G2 with the kit's standard cells and single-port SRAMs, and hardened in two
levels. The partition ``echo_partition`` regenerates ``TARGETS`` targets (2) and is placed four times. The
top ``sefton_erg`` holds the front end, the derotator, the chip decision, the tracking loop, the code writer,
the packet decoder, the combiner, the test logic and the four partition instances ``u_part0`` to
``u_part3``. Ports, registers and packets are given in the Sefton-ERG interface document.

Rates and sizes
---------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Core clock
     - 115 MHz, period 8.695 ns
   * - Samples
     - two complex samples a cycle each way, 230 MS/s, 12-bit in and 14-bit out
   * - Chip rate
     - 57.5 to 116.1 Mchip/s (``CHIP_STEP`` ``0x400000`` to ``0x810000``), so a cycle can hold two chip
       boundaries; the radar's rate must lie within 200 ppm of ``CHIP_STEP``
   * - Code length ``N``
     - 256 to 32,768 chips
   * - Chip position
     - Q15.9, chip index in ``[23:9]`` and fraction in ``[8:0]``
   * - Pipeline latency
     - 24 cycles from the ADC pins to the DAC pins
   * - Targets
     - 2 a partition, 8 in all (``TARGETS``, see "Size")

Size
----

The first estimate put the whole block at about 81,000 cells, 17,000 a partition and 13,000 for the top. The
first synthesis counted the cells of each level at the slow corner (see the run record "First synthesis and the
choice of TARGETS"). A target came out at 6,200 to 8,400 cells, not the 4,300 of the first estimate, because
it rotates two samples a cycle with four 15 x 12 multipliers and two sine lookups, and the top's derotator and
combiner are larger for the same reason.

.. list-table::
   :header-rows: 1

   * - ``TARGETS``
     - Partition cells
     - Whole block (four partitions and a top of about 42,000)
   * - 2
     - 23,983
     - about 138,000
   * - 3
     - 30,179
     - about 163,000
   * - 4
     - 44,200
     - about 219,000

``TARGETS`` is set within 2 to 4 to bring the whole block nearest 81,000 cells, so it is 2, and the block
regenerates eight targets. The design is neither padded nor cut to reach the first estimate.

The planned sizes below come from the synthesis at RTL freeze and replace the first estimate, which stands
beside them for reference. The top and the whole block were planned again when the carrier restore moved into the
targets (section "Carrier restore" under "Power plan"): the combiner lost its rotation and the top came out at
21,588 synthesized cells, against 31,000 before. The cell-count check (``make check-cells``) holds every figure of the table within 10%.
A synthesized count is taken from the level's synthesized netlist, and a placed count from its final layout with
the clock tree and the repair buffers. Neither counts fillers and decaps, and the whole block counts four
partitions and the top.

.. list-table::
   :header-rows: 1

   * - Level
     - First estimate
     - Synthesized cells
     - Placed cells
   * - ``echo_partition``
     - 17,000
     - 18,800
     -
   * - ``sefton_erg``
     - 13,000
     - 21,600
     -
   * - Whole block
     - 81,000
     - 97,500
     - 124,000

Datapath
--------

Samples and cycles
~~~~~~~~~~~~~~~~~~

Cycle ``j`` is the cycle whose closing edge samples the ADC pins, counted from 0 in the first cycle in which
the core is out of reset. Its two samples have the indices ``n = 2j`` and ``n = 2j + 1``. A sample of a cycle
with ``adc_valid`` low is zero. Every quantity below is defined for a sample index, and its register timing is
free inside a unit as long as the latencies stated here hold.

All right shifts ``>>>`` are arithmetic (they round towards minus infinity). ``sat_w(x)`` clamps ``x`` to
the signed ``w``-bit range.

Sine and cosine table
~~~~~~~~~~~~~~~~~~~~~

Every rotation uses one table of 1,024 phases. For an address ``a`` (0 to 1,023),
``C[a] = floor(2047 cos(2 pi a / 1024) + 0.5)`` and ``S[a] = floor(2047 sin(2 pi a / 1024) + 0.5)``. A 24-bit
phase ``theta`` (2^24 is one turn) addresses the table with ``theta[23:14]``. The table is generated, with the
RTL ROM and the model's copy made by one generator.

Signal detector
~~~~~~~~~~~~~~~

The detector sums ``|i| + |q|`` of both samples over windows of 256 cycles. Window ``w`` covers cycles
``256w`` to ``256w + 255``. At its end ``DET_LEVEL`` takes the sum, and the signal counts as present when the
sum is at least ``DET_THRESHOLD``.

Carrier derotation
~~~~~~~~~~~~~~~~~~

The carrier NCO holds a 24-bit phase ``theta``, which advances by the carrier step ``kappa`` once a sample:
``theta(n + 1) = theta(n) + kappa`` modulo 2^24, where ``kappa`` is constant within a cycle. A phase
correction adds to the phase of sample 0 of the cycle in which it takes effect. The derotated sample is

.. code-block:: text

   y_i(n) = sat_12((x_i C + x_q S + 1024) >>> 11)
   y_q(n) = sat_12((x_q C - x_i S + 1024) >>> 11)      with C, S at theta(n)

The NCO is held at zero, with ``kappa = CAR_STEP``, while the acquisition state is idle.

Chip NCO and chip position
~~~~~~~~~~~~~~~~~~~~~~~~~~

The chip NCO holds a 24-bit phase ``phi`` (a fraction of a chip) and a chip index ``c`` (0 to ``N - 1``).
Once a sample it advances by the step ``sigma``, constant within a cycle: ``phi(n + 1) = (phi(n) + sigma) mod
2^24``, and ``c(n + 1) = (c(n) + 1) mod N`` when that sum carries, else ``c(n)``. Each carry marks a chip
boundary, so a cycle has zero, one or two. The NCO is held at ``phi = 0``, ``c = 0`` while the acquisition
state is idle, and starts from there with the first sample of pull-in.

The partitions receive the chip position advanced by the pipeline latency of 48 samples, so that a delay of
zero gives an echo aligned with the input at the pins:

.. code-block:: text

   A(n)       = (c(n) 2^24 + phi(n) + 48 sigma) mod (N 2^24)
   trk_pos(n) = floor(A(n) / 2^15)                     # Q15.9

The positions of cycle ``j`` reach the partition pins in cycle ``j + 5``, with ``trk_valid`` high unless the
state is idle and ``trk_locked`` high when the state is locked.

A code period of the advanced positions starts where ``A`` wraps from chip ``N - 1`` into chip 0. ``A`` can also
fall without a wrap. From the last sample before a correction to the first sample after it, ``A`` steps by the old
``sigma`` less 48 times the fall of ``sigma``, so a correction that lowers ``sigma`` by more than ``sigma / 48``
moves ``A`` back, by less than 48 chips. Such a fall is no period start, even where it stays in chip 0 just after a
wrap.

Chip decision
~~~~~~~~~~~~~

The samples of one chip are those with the same chip index in an unbroken run. The decision of a chip is 1
when the sum of ``y_i`` over its samples in the middle half of the chip (``phi[23] ^ phi[22]`` set) is negative,
and 0 otherwise. A chip with no sample in its middle half is decided over all its samples. A chip bit of 0
stands for +1 and a bit of 1 for -1.

Deciding from the middle half keeps the samples next to a boundary out of the decision. Near two samples a chip,
a decision over every sample of a chip follows the NCO's own grouping, and the decision-directed discriminator
then has no restoring force, so pull-in can fail to lock.

Echo synthesis in the partition
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For each active target with delay ``d`` (Q15.9), Doppler step ``delta`` (14 bits, signed) and gain ``g``
(10 bits), and each sample position ``Q = trk_pos``:

.. code-block:: text

   q   = (Q - d - 256) mod (N 2^9);   ci = q >> 9;   f = q & 511
   v   = (512 - f) r(ci) + f r((ci + 1) mod N)           # r(c) = +1 for bit 0, -1 for bit 1
   m   = v g;   u = m >>> 5
   a   = (psi(n)[23:14] + rho(n)[23:14]) mod 1024
   e_i = (u C[a]) >>> 12;   e_q = (u S[a]) >>> 12

Chip ``c`` spans positions ``c`` to ``c + 1``, so its centre lies at ``c + 0.5``. The interpolation runs
between chip centres, which is why half a chip (256) is taken off the position: a delay of zero then puts every
chip transition of the echo where the input has it.

The Doppler phase ``psi`` is 24 bits and advances by ``delta`` (sign-extended) once a sample. It is zero for the
first sample of a target that has just become active, continues across a change of step, and is held at zero
while the target is muted. The table address adds the carrier phase ``rho(n)`` of the input sample that arrives
at the pins when the echo leaves (see "Carrier restore, sum and saturation"), so that each echo leaves with the
carrier offset that the derotator removed, and the top rotates nothing a second time. A muted target contributes zero. The partition's echo sum is the sum of its
targets' ``e_i`` and ``e_q`` for each sample (at most 4 times 8,180, so it needs no saturation).

A target's parameters change only at ``seq_apply`` (the Sefton-ERG interface, section "Frame steps"). Every
chip that a target needs must come from the current code: the prefetch buffer keeps the words that hold
``ci`` and ``ci + 1`` of both samples, and the word after the last word of the code is word 0, which each
partition keeps in a register so that a short last word (``N`` not a multiple of 64) does not starve it.

Carrier restore, sum and saturation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derotator removes the carrier offset, and each echo needs it back. The carrier phase of the input sample that
arrives at the pins when the echo leaves is ``rho(n) = theta(n) + 48 kappa`` modulo 2^24. The top sends its table
address ``rho(n)[23:14]`` of both samples to every partition (``trk_rho0``, ``trk_rho1``), and each target adds it
to its Doppler table address (see "Echo synthesis in the partition"). The combiner adds the four partitions' echo
sums into ``s_i`` and ``s_q`` (18 bits) and saturates them:

.. code-block:: text

   o_i = sat_14(s_i)
   o_q = sat_14(s_q)

The samples of cycle ``j`` leave on the DAC pins in cycle ``j + 24``, with ``dac_valid`` equal to the
``adc_valid`` of cycle ``j``. The carrier table addresses of cycle ``j`` reach the partition pins in cycle
``j + 9``, four cycles after the positions of the same samples, and the echo sums of cycle ``j`` leave the
partitions in cycle ``j + 15``.

Tracking and acquisition
------------------------

Correlators and dumps
~~~~~~~~~~~~~~~~~~~~~

From the first sample of pull-in (cycle ``j0``), the samples of cycles ``j0 + 256k`` to ``j0 + 256k + 255``
form dump ``k``. For each sample the early, prompt and late replicas are taken half a chip either side:

.. code-block:: text

   early chip = c(n) + 1 if phi(n) >= 2^23, else c(n)
   late chip  = c(n) - 1 if phi(n) <  2^23, else c(n)
   E  += y_i r(early);   P_I += y_i r(c(n));   P_Q += y_q r(c(n));   L += y_i r(late)

The replica ``r`` is the chip decision itself before lock (decision-directed: the previous, current and next
chip of the sample stream) and the master code store once locked. The correlators hold each sample until
the decision of its next chip is known, which takes 6 cycles at the lowest chip rate.

Loop update
~~~~~~~~~~~

At the end of dump ``k`` the discriminator and loop filters compute, with the shifts of ``LOOP_GAINS``:

.. code-block:: text

   err   = |E| - |L|
   freq  = sat_24(freq + (err >>> KI))                 # freq is 0 at the start of pull-in
   sigma = clamp(CHIP_STEP + freq + (err >>> KP), 2^21, 2^24 - 1)
   perr  = P_Q if P_I >= 0, else -P_Q
   cfreq = sat_24(cfreq + (perr >>> CKI))              # cfreq is 0 at the start of pull-in
   kappa = (CAR_STEP + cfreq) mod 2^24
   adj   = perr >>> CKP                                # added once to theta

The new ``sigma``, ``kappa`` and ``adj`` take effect from cycle ``j0 + 256(k + 1) + 14``. In hardware terms the
chip NCO works on pin cycle ``j`` in cycle ``j + 4``, the dump closes 7 cycles after its last sample has passed the
NCO, and the correction reaches the NCO 8 cycles after the dump (discriminator 3, loop filter 3, step update 2),
within the stability limit of 10.
Until the first update, ``sigma = CHIP_STEP`` and ``kappa = CAR_STEP`` as they were at the start of pull-in.
``PROMPT`` takes ``|P_I|`` of each dump.

Near two samples a chip the early and late correlators give no error while the NCO groups the samples
correctly, so the loop senses chip timing but hardly frequency. Its pull-in range at the nominal 115 Mchip/s is
therefore about 200 ppm. The model locked every one of 40 random starts at 50 to 200 ppm and none at 0.5%, so
``CHIP_STEP`` must be programmed within 200 ppm of the radar's chip rate. A radar 10 to 20 ppm fast against the core
clock, as in the plan, is well inside that range. At 32,768 chips and 10 to 20 ppm, acquisition can still take up
to about 50 code periods (14 ms at 115 Mchip/s), because a chip can slip between the captured and the checked
period, so the check fails, and lock can be lost within a few dumps of being gained. The model locked 60 of 60
random starts there within 40 code periods, two of them after losing lock.

For the same reason the echo follows the input only to within the span in which the correlators give no error.
The loop's corrections grow with the input amplitude (the magnitude of the complex sample before noise), so the
model's figures below hold for amplitudes of 600 to 1,200 with ``LOOP_GAINS`` at its reset value, noise of up to 40
rms on each of I and Q, the radar up to 200 ppm off ``CHIP_STEP`` either way, and ``CAR_STEP`` within 5e-5 turn a
sample (11.5 kHz) of the carrier offset. From 1,000 cycles after lock, the echo's delay stays within 0.7 chip of the
configured delay near two samples a chip (``CHIP_STEP`` 0x7C0000 to 0x810000), within 0.5 chip near four (0x400000 to
0x440000) and within 0.3 chip between (0x440000 to 0x7C0000), and its error averages below 0.02 chip over many
starts in each of these ranges. In the first 1,000 cycles of lock it can be up to 1.2 chips off near two samples a
chip, and up to 2.5 chips there in a lock that is lost again within five dumps. The echo's carrier is within 0.1 rad
of the input's from 16,000 cycles after pull-in starts and within 0.02 rad from 28,000 cycles. A short code
can lock earlier, and the carrier can then be up to 1.1 rad off, with its largest error in the first 4,000 cycles of
lock. A weaker input settles more slowly (at an amplitude of 450, to within 0.02 rad only about 41,000 cycles after
pull-in starts), and a stronger one moves the delay further (at 1,800, up to 1.1 chips near two samples a chip and
0.9 chip near four).

Acquisition states
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - State
     - Leaves when
     - Next
   * - Idle (0)
     - ``CONTROL.run`` is set and a detector window ends with the signal present; pull-in then starts with
       cycle ``256(w + 1) + 8`` after window ``w``
     - pull-in
   * - Pull-in (2)
     - ``PULLIN_DUMPS`` dumps have ended and the last had ``|P_I| >= LOCK_THRESHOLD``, at the cycle where that
       dump's correction takes effect (otherwise it counts the dumps again)
     - capture
   * - Capture (3)
     - the next whole code period (chip 0 to ``N - 1``) after entering has been captured
     - check
   * - Check (4)
     - the period after the captured one has been compared: at most ``CHECK_THRESHOLD`` mismatches
     - commit, else capture of the next period
   * - Commit (5)
     - the period after the check, in which the master store is written and the code broadcast
     - locked, from the cycle that holds the first sample of the following period, so both samples of that cycle
       take their replica from the master store
   * - Locked (6)
     - ``LOSS_DUMPS`` consecutive dumps with ``|P_I| < LOCK_THRESHOLD``, at the cycle where the last one's
       correction would take effect. Only dumps whose correction takes effect 7 or more cycles after the first
       cycle of lock count, so a dump that ended during commit is not counted even when its correction comes
       after lock has begun
     - idle

Clearing ``CONTROL.run`` stops tracking, and so does the start of memory BIST. A correction whose new ``sigma``,
``kappa`` and ``adj`` take effect in cycle ``E`` is taken whole when ``E`` is at most 2 cycles after the cycle in
which the stop takes effect, and not at all otherwise, because the loop filter decides on it in cycle ``E - 2``,
before it loads any part of it, and sees the stop one cycle late. The state holds from the cycle after the stop
until it returns to idle. The chip NCO runs 4 cycles longer, and samples are taken until the chip in progress in the
stop's cycle has ended, so that every dump whose last cycle is the stop's or earlier closes as it would without the
stop. A later dump never closes. A check ends if the boundary that ends its period lies in the samples taken, and
``PERIODS`` then counts that period start. A period start after the boundary that ends the chip in progress is not
counted, although the chip NCO can still pass one while the state holds. The Sefton-ERG interface gives the timing
(section "Top registers"). Idle holds both NCOs at zero, stops the partitions' clocks and mutes every echo.

Capture writes 32 decisions a word, chip ``32w + b`` in bit ``b`` of word ``w``, words 0 to 511 into capture
buffer A and 512 to 1,023 into B; the last word is padded with zeros. Check reads the same words and counts
the decisions that differ. Commit writes master word ``m`` as capture words ``2m + 1`` (bits ``[63:32]``) and
``2m``, and broadcasts it. Once locked, the replica comes from the master store, whose reader keeps word 0 in
a register for the same reason as the partitions do.

Frame steps
~~~~~~~~~~~

The top steps the frame table on the advanced position stream that it sends to the partitions. A code period starts
in the cycle where that stream wraps from chip ``N - 1`` into chip 0, either between the previous cycle's
``trk_pos1`` and this cycle's ``trk_pos0`` or between this cycle's ``trk_pos0`` and ``trk_pos1``. On entering lock
the step is ``FRAME_STEPS - 1`` and the period count ``STEP_PERIODS - 1``. Each new period while locked increments
the period count, and when it reaches or passes ``STEP_PERIODS`` it restarts at 0 and the step advances, with
``seq_apply`` in that cycle, provided that a ``seq_fetch`` was sent in the period before. ``seq_fetch`` is sent in
the first cycle of a period whose ``trk_pos1`` chip index reaches ``N - 128``, if the next period start will advance
the step. It names the next step, which is step + 1, or 0 when step + 1 is ``FRAME_STEPS`` or more, and the apply
takes the fetched step. Both carry the new step on ``seq_step``. A change of ``FRAME_STEPS`` therefore takes effect
at the next ``seq_fetch``. The step already fetched takes over at its ``seq_apply``, and the count goes on from it.
If no ``seq_fetch`` was sent in a period whose end would advance the step, because lock began or ``STEP_PERIODS``
was lowered after its fetch point, the period count does not change at that period start and the step advances at
the end of the next period.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Level
     - Function
   * - ``front_end``
     - top
     - input registers at the pins, signal detector
   * - ``derotator``
     - top
     - carrier NCO, sine and cosine, rotation of both samples
   * - ``chip_decision``
     - top
     - sums each chip's samples between NCO boundaries, two decisions a cycle
   * - ``track_loop``
     - top
     - chip NCO, early, prompt and late correlators, discriminator, loop filters, carrier phase correction,
       acquisition states, advanced position, frame steps, master store replica reader
   * - ``code_writer``
     - top
     - capture buffers, check, master store, commit and broadcast
   * - ``packet_decoder``
     - top
     - both stream FIFOs, packet parser, registers, partition register bus, status packets
   * - ``combiner``
     - top
     - carrier phase copy for the partitions' carrier restore, sum of the four partitions, saturation
   * - ``test_controller``, ``mbist``, ``clock_control``, ``reset_sync``
     - top
     - TAP, memory BIST of the top SRAMs, test clock muxes and root gates, reset synchronizers
   * - ``code_copy``
     - partition
     - code copy SRAM, word 0 register, fixed-priority arbiter (broadcast writes, then prefetch reads)
   * - ``frame_sequencer``
     - partition
     - frame table SRAM, host writes, step fetch into shadow registers
   * - ``echo_target`` (``TARGETS`` copies)
     - partition
     - code prefetch with two word pairs, delay interpolator, Doppler NCO with the carrier restore, gain rotation
   * - ``target_sum``
     - partition
     - sum of the targets for both samples

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Contents
     - Access
   * - ``u_capture_a``, ``u_capture_b``
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - decisions of one period, words 0 to 511 and 512 to 1,023
     - one write or read a word (32 chips)
   * - ``u_master_code``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - the accepted code
     - one write a word at commit, one replica read every 64 chips
   * - ``u_code_copy`` (each partition)
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - the broadcast copy of the code
     - broadcast writes, one read every 64 chips for each target
   * - ``u_frame_table`` (each partition)
     - RM_IHPSG13_1P_256x48_c2_bm_bist
     - per-step delay, Doppler step and gain
     - host writes, ``TARGETS`` reads a step

Each SRAM sits in a wrapper whose instance carries the name above, with the macro as ``u_macro``. The memory
enable is asserted only in a cycle with a read or a write, and ``A_DLY`` is tied high. Read data go straight
into a register, because the macro's clock-to-output at the slow corner is 6.42 to 6.56 ns (its Liberty, at
the loads seen here). With 5% derate that leaves 8.695 - 0.261 - 6.89 = 1.54 ns for the wire to the register,
its setup time and clock skew, which is why nothing may stand between the macro and the register.

Memory BIST drives each macro's own BIST port, with ``A_BIST_CLK`` on the macro's clock. The macro needs
``A_MEN`` and ``A_BIST_MEN`` low in the cycle before and the cycle after any change of ``A_BIST_EN``. The BIST
controller of a level therefore raises a hold into the wrappers and arbiters, which forces every functional
enable low, waits one idle cycle, raises ``A_BIST_EN`` and waits one more cycle before the first access. On
exit the hold stays one cycle past the falling edge. Each wrapper asserts both rules, the one around
``A_BIST_EN`` in reset as well. BIST destroys the memories' contents, so starting it ends lock, and acquisition
starts again from idle afterwards.

A core reset during BIST stops it. The reset clears the engines' access enables and raises the hold at once, as
every core reset does, but ``A_BIST_EN`` has no reset and keeps its level. It falls on the first edge of the BIST controller's clock after
the release, and the hold falls on the second, so the macro sees an edge with both enables low on either side of
the change. Every clock gate on the way to an SRAM or a BIST controller is therefore kept open while the hold is
up. At the top ``A_BIST_EN`` falls in the first cycles after the release. A partition's clock is stopped in
reset, so its ``A_BIST_EN`` stays high until the partition clock next runs (for a register access, a BIST start
or lock), and a request that meets the hold waits for it. The memories' contents are undefined after such a
reset.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Clocks
   * - ``core_clk``
     - ``core_clk``
     - 8.695 ns
     - every datapath, SRAM and BIST register
   * - ``host_clk``
     - ``host_clk``
     - 16.0 ns
     - the host side of the two stream FIFOs
   * - ``tck``
     - ``tck``
     - 40.0 ns
     - the TAP, and every scan register in shift mode
   * - ``clk`` (partition)
     - ``clk``
     - 8.695 ns, 40.0 ns in shift
     - the partition, from the top's partition clock control

The three top clocks are asynchronous to each other. Every crossing goes through a two-stage synchronizer or
through one of the two stream FIFOs, whose Gray-coded pointers are synchronized and whose data are read only
behind them. Each domain's reset is asserted asynchronously and released by a two-stage synchronizer. The
synchronizers' stages are left out of the scan chains, so that shifted data never clears a domain; in test mode
the port resets the domain through them, released after two ``tck`` edges, and is held inactive during shift.
A bypass mux on ``test_mode`` after the stages would also keep shifted data out, but together with the clock
muxes it puts ``test_mode`` on both the clock and the reset of every top register, and synthesis then infers
no clock gate at the top.

The sign-off modes are ``func``, ``shift`` and ``bist``. In ``func`` and ``bist`` the test mode is off, and in
``bist`` the SRAMs' BIST ports are in use. In ``shift`` the test mode is on, every clock root selects ``tck``
through its clock mux, and ``scan_en`` is left free, so that shift and capture are both timed at 25 MHz.

Partition clock
~~~~~~~~~~~~~~~

Each partition's clock passes a root gate in the top's clock control, whose enable comes from a register placed
beside the gate. The enable register is set in the cycle after any of these holds:

* the state is commit or locked, or was in one of the 64 cycles before, so that the mute reaches the partition's
  outputs (10 cycles deep),
* memory BIST runs (``bist_running``),
* the packet decoder requests the partition's clock.

The packet decoder requests a partition's clock from the cycle after an access to that partition waits, while a
read from it waits for its data, and for 14 cycles after the access's strobe (``reg_wr`` or ``reg_rd`` at the
partition's pins). The strobe of the next access, to another partition, ends those 14 cycles early. The decoder
issues the access only when the enable register has been set for two cycles and the partition's clock request is
still set, because ``reg_wr`` has no ready and a strobe that the gate does not clock is lost. The core reset
clears the enable registers, and ``scan_en`` on each gate's test enable opens it in scan test.

Inside the partition the clock passes a root gate, one gate for each target, gates for the code copy and the frame
table, and then the gates that synthesis infers. Each of the first four kinds has its enable register on the
partition clock, set in the cycle after its condition holds and kept set for the drain after the condition's last
cycle, all counted in partition clock cycles. The partition reset clears them, and ``scan_en`` on the test enable
opens them in scan test. A strobe that is held is one in the partition's boundary register, which takes the pin in
every cycle, and the input stage is the register after it.

.. list-table::
   :header-rows: 1

   * - Gate
     - Condition
     - Drain
   * - ``u_root_gate``
     - a strobe held (``trk_valid``, ``code_valid``, ``reg_wr``, ``reg_rd``, ``seq_fetch``, ``seq_apply`` or
       ``bist_start``), or the condition of any gate below
     - 15
   * - ``g_target[k].u_gate``
     - target ``k`` active, from the ``seq_apply`` that activates it until it is muted; a code read of target ``k``
       in flight, from its request to the second cycle after the code copy grants it; ``seq_fetch`` held; or an
       activation pending: target ``k`` enabled in ``TARGET_ENABLE``, ``trk_valid`` and ``trk_locked`` held together,
       and the code valid
     - 15
   * - ``u_code_gate``
     - ``code_valid`` held or in the input stage; the code copy busy, with a word waiting to be written or a read in
       its two cycles of memory latency; a code read requested by any target; ``bist_start`` in the input stage;
       memory BIST holding the SRAMs
     - 3
   * - ``u_frame_gate``
     - ``seq_fetch`` held or in the input stage; the frame sequencer busy with a table read; a frame table entry
       posted by a register write and not yet written; ``bist_start`` in the input stage; memory BIST holding the
       SRAMs
     - 3

Every gate is therefore closed in the first partition clock cycle after a reset, because no condition holds in the
reset state.

Port budgets
~~~~~~~~~~~~

The top's port budgets are the specification's: ADC inputs 3.9 ns and DAC outputs 3.5 ns on ``core_clk``, the host
streams 8 ns on ``host_clk``, and the test port 10 ns on ``tck``, all counted from the mean clock arrival at the
port registers. Each port is registered next to its pins, so the budget covers only the pad-side wire and the
register's setup time.

The partition's budgets are derived from the top's. Every partition input and output is registered at the
partition boundary, so inside the partition a port needs only a buffer and a wire to its boundary register. Of
the 8.695 ns period, the setup uncertainty (0.261 ns) and a register's setup time (about 0.3 ns) leave about
8.1 ns. The top takes 6.0 ns of it: the partition's inputs and outputs have 6.0 ns of external delay on ``clk``,
counted from the mean clock arrival at its port registers, with minimums of 0.1 ns for inputs and 0 ns for
outputs. That covers the top register's clock-to-output and up to about 2.9 mm of buffered wire, along the
horizontal channel or over the east column on TopMetal2. On the echo sums it also holds the combiner's sum and
saturation, which come before the first register at the top. ``rst_n`` gets 3.0 ns outside, because its tree inside
the partition reaches every register. In shift mode, at 40 ns, every partition port gets 12 ns: the top's 10 ns
test-port budget and 2 ns of wire to the partition.

Floorplan
---------

The partition outline is derived from its estimated area. About 17,000 cells at an average of 20 um2 take
340,000 um2, and the two SRAMs take 150,100 um2 (784.48 x 191.34 um) and 70,850 um2 (596.48 x 118.78 um). At 52%
utilization (standard cells and macros over the core) that needs 1.08 mm2, and a 1.5:1 outline of
1,320 x 880 um (1.16 mm2) holds it. The outline is fixed at RTL freeze from the placed area.

The first cut of the top die followed from the partitions and a top of 14,500 cells: 40 um channels, a west strip
of 200 um, an east strip of 88 um, a south strip of 260 um and a north strip of 60 um, 2,968 x 2,120 um. The top
as synthesized is 2.1 times that size (about 31,000 cells and 600,000 um2 of standard cells), which those strips
could not hold: global routing left 59% of the die over capacity. At RTL freeze the top die is derived from the
partitions and the top's placed area instead. Strips of 300 um (west), 200 um (east), 340 um (south) and 120 um
(north) hold the top's cells in about a third of their area, and channels of 80 um give 190 horizontal tracks a layer
on Metal3 and Metal5 beside the supply straps. With channels of 40 um and strips sized alike, global routing left 6%
of the die over capacity and detailed routing did not converge, so the channels are 80 um, against the limit of
40 um (listed as open).

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Partition
     - 1,320 x 880 um (1.5:1), 1,161,600 um2, routing Metal1 to TopMetal1
   * - Top die
     - 3,220 x 2,300 um (1.4:1), 7,406,000 um2, routing Metal1 to TopMetal2
   * - Partition array
     - two rows of two, both channels 80 um, south row at y = 340, west column at x = 300
   * - Strips
     - west 300 um, east 200 um, south 340 um, north 120 um

The placer is kept out of both channels and out of the north strip east of the west strip, where only buffers
may go. Left open, it filled the vertical channel and then the north strip with the packet decoder, whose wires
then crowded the only vertical route between the rows.

Data flows from west to east. The west strip holds the ADC pins, the front end, the derotator, the chip
decision and the tracking loop, with the packet decoder at its north end near the host pins. The south strip
holds the three top SRAMs along the south edge in orientation MX (pins facing north), capture A and B nearest
the west strip and the master store east of them (416.64 + 416.64 + 784.48 = 1,618 um of 3,220), with the
code writer in the band above them. The test controller and the test port pins are at the east end of the
south strip. The east strip holds the combiner and the DAC pins, level with the horizontal channel.

The partition's inputs and its clock pin are on its south edge, west of the frame table, and its outputs are on
its east edge. The north row is placed R0 and the south row MX, so every partition's input edge faces the
horizontal channel. The broadcast, position, carrier, step and register buses (about 170 wires) run once along that
channel and feed all four partitions. The register read-back returns over the west column on TopMetal2, and the scan ports reach the partitions from the
west and south strips. The west column's echo sums cross the vertical channel and run over the east column on
TopMetal2, which the partitions leave free. Inside the partition, the code copy lies against the north edge
with its pins facing south, the frame table lies in the south-east corner with its pins facing north, and the
targets lie between them in data-flow order.

Channel capacity
~~~~~~~~~~~~~~~~

The nets below are counted from the synthesized top netlist, each shared net once. The horizontal channel
carries the input buses along its length, and every partition takes them from its input edge. The vertical
channel is crossed by the outputs of the west column.

.. list-table::
   :header-rows: 1

   * - Bus
     - Nets
     - Route
   * - Code broadcast (``code_valid``, ``code_first``, ``code_data``)
     - 18
     - along the horizontal channel
   * - Chip position (``trk_valid``, ``trk_locked``, ``trk_pos0``, ``trk_pos1``)
     - 50
     - along the horizontal channel
   * - Carrier table address (``trk_rho0``, ``trk_rho1``)
     - 20
     - along the horizontal channel
   * - Step control (``seq_fetch``, ``seq_apply``, ``seq_step``)
     - 8
     - along the horizontal channel
   * - Register address and write data
     - 40
     - along the horizontal channel
   * - Register strobes (``reg_wr``, ``reg_rd``, one pair a partition)
     - 8
     - along the horizontal channel
   * - Test mode, scan enable, wrapper mode, BIST start, resets
     - 12
     - along the horizontal channel
   * - Scan inputs (four a partition)
     - 16
     - into the channel at each partition's west end
   * - Partition clocks
     - 4
     - from the clock control cells in the channel
   * - Echo sums (65 a partition)
     - 260
     - the west column's 130 across the vertical channel, then over the east column
   * - Register read-back (33 a partition)
     - 132
     - to the packet decoder at the north end of the west strip
   * - BIST results and scan outputs
     - 28
     - from the east edges

About 176 of these nets pass the west end of the horizontal channel: every shared bus, the east column's
strobes, scan inputs and clocks, and the west column's own. The free tracks of each channel follow from the
power grid of each outline. A track counts as free where no supply stripe of its layer lies on it, so the
figures for Metal2 to Metal4 leave out the via stacks under the TopMetal1 straps and are slightly high.

.. list-table::
   :header-rows: 1

   * - Area
     - Layers along it
     - Channels of 40 um
     - Channels of 80 um
   * - Horizontal channel
     - Metal3, Metal5, TopMetal2
     - 84 + 57 + 4 = 145
     - 167 + 112 + 15 = 294
   * - Vertical channel
     - Metal2, Metal4, TopMetal1
     - 95 + 95 + 8 = 198
     - 190 + 190 + 19 = 399
   * - Over the north row, over the south row
     - TopMetal2
     - 172, 178
     - 167, 178

The TopMetal1 figures count track positions 2.28 um apart. With the layer's width and spacing of 1.64 um, and
the two straps that the grid puts into a 40 um vertical channel (VSS at x = 1,636.48 um widened to 14 um, VDD at
1,652.48 um), only one on-track TopMetal1 wire fits in that channel.

At 40 um the horizontal channel holds 145 tracks for the 176 nets that run along its west half (156 before the
carrier restore moved into the partitions), before any net turns into a pin or takes a detour. The channel cannot carry the buses as planned, whatever the layers of the
other nets. Metal5 loses a third of its tracks to the landing pads of the TopMetal1 straps' via stacks, which
repeat every 50.4 um along the channel. At 80 um the same nets use about 60% of the horizontal channel, and
the top routes without a violation. Meeting the 40 um limit needs fewer nets along the channel, for example
a narrower chip position bus or part of the inputs on a second partition edge, which changes the partition.
The runs that tried 40 um are described in the run record "Top layout to GDS".

Planned boundary for 40 um channels
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

This boundary is planned and not yet built. It takes the partition's buses out of the channels, so that both
channels can be 40 um wide on the present die of 3,220 x 2,300 um, with the partitions at x = 300 and 1,660 um and
y = 340 and 1,260 um (east strip 240 um, north strip 160 um). The partition outline, its orientations (north row
R0, south row MX), ``TARGETS``, the top's ports and the DAC output stay as they are. The boundary's RTL is written
only after the route trial at the end of this section has passed.

The partition takes its functional inputs and gives its register read-back on its west edge, keeps its echo sums
on its east edge and its clock pin on its south edge at 436.4 um, and takes its test and BIST ports on its north
edge. The west column is fed straight from the west strip. The east column is fed over the west column on
TopMetal2, and each of its nets drops through a via stack in the vertical channel to the pin facing it. The west
column's echo sums climb through a via stack beside their pins and run over the east column on TopMetal2 to the
east strip. The channels are crossed, not followed. Four changes to the buses go with it, and keep the
TopMetal2 tracks over the west column and the top's timing within reach:

- The register bus becomes a frame bus of four shared data nets and one select a partition, and each partition
  returns its read data four bits at a time.
- The chip position bus carries the position of sample 0 and the increment to sample 1 in place of the second
  position.
- The carrier phase copy moves from the combiner to the west strip, beside the derotator whose controls it reads,
  so that the carrier table address enters from the west with the other buses.
- The code broadcast, the register bus and its return pass a relay register in the west strip, level with the
  horizontal channel, and the north row's BIST start and results pass one in the east strip's north corner.

Every register that drives a partition input stands in a placement region in the west strip, and the top's grid
leaves room for the pins and the via stacks (sections "Drivers of the partition inputs" and "Vertical channel and
TopMetal2 heights" below).

The free tracks at 40 um follow from the planned grid (section "Vertical channel and TopMetal2 heights"). The
horizontal channel keeps the Metal3 and Metal5 tracks of the table above and gains TopMetal2 tracks, because no
TopMetal2 strap lies in it, and the vertical channel is counted by the wires that fit beside its straps. At 80 um
the west half of the horizontal channel carries 176 nets on 294 free tracks (60%), and that layout routes, so the
plan holds every channel and every half to 60% of its free tracks at 40 um. The tracks of a vertical layer run the
whole channel, so each half of the vertical channel has all of them. Counted across cut lines in the final DEF
of the layout of d9d978e, the router ran the west column's echo sums along the east half of the horizontal
channel, where 293 nets cross its west end, and 193 nets cross the south half of the vertical channel. The plan's
routes are therefore held in the layout (the stack columns drawn by the grid script, layer ranges for the
TopMetal2 runs as in runs A and D), and a check after global routing counts the nets across each channel half and
over each column against the table below.

.. list-table::
   :header-rows: 1

   * - Area
     - Free tracks at 40 um
     - 60%
     - Present boundary, routed at 80 um (d9d978e)
     - Planned nets
     - Planned share
   * - Horizontal channel, west half
     - 84 + 57 + 10 = 151
     - 90
     - 176
     - 22
     - 15%
   * - Horizontal channel, east half
     - 151
     - 90
     - 293
     - 19
     - 13%
   * - Vertical channel, south half
     - 63 + 63 + 1 = 127
     - 76
     - 193
     - 40
     - 31%
   * - Vertical channel, north half
     - 127
     - 76
     - 107
     - 4
     - 3%
   * - TopMetal2 over the west column, each row
     - 176
     - 105
     - 3
     - 93
     - 53%
   * - TopMetal2 over the east column, each row
     - 176
     - 105
     - 11
     - 65
     - 37%

The present boundary's figures are the largest count over cut lines 100 um (horizontal) or 80 um (vertical) apart
in each area. The planned nets of each channel are the top's own nets and clock nets as counted on that layout
(22, 19, 40 and 4). The via stacks of the buses stand in two TopMetal1 columns of their own beside the partition
edges and reach down to Metal5 only, so they take none of the tracks counted here. The 40 top nets of the south
half run between the code writer, the memory BIST and the packet decoder and tracking loop, and are left where the
router puts them.

Nets by bus and edge
^^^^^^^^^^^^^^^^^^^^

The table counts the planned boundary's nets a partition and where they run in each row. A net that runs over a
column on TopMetal2 takes one track of that row, and the nets of the two rows are separate, because the rows'
pins lie at different heights of the die.

.. list-table::
   :header-rows: 1

   * - Bus
     - Nets a partition
     - Edge
     - Route
     - Channels, along
     - TopMetal2 over west column
     - TopMetal2 over east column
   * - Code broadcast (``code_valid``, ``code_first``, ``code_data``)
     - 18
     - west
     - relay in the west strip, then as the position
     - none
     - 18
     -
   * - Chip position (``trk_valid``, ``trk_locked``, ``trk_pos0``, ``trk_inc1``, ``trk_wrap1``)
     - 37
     - west
     - west strip to the west column; over the west column, stack, to the east column
     - none
     - 37
     -
   * - Carrier table address (``trk_rho0``, ``trk_rho1``)
     - 20
     - west
     - as the position
     - none
     - 20
     -
   * - Step control (``seq_fetch``, ``seq_apply``, ``seq_step``)
     - 8
     - west
     - as the position
     - none
     - 8
     -
   * - Register frames (``reg_serial`` shared, ``reg_sel`` one a partition)
     - 5
     - west
     - relay in the west strip, then as the position
     - none
     - 5
     -
   * - Reset (``rst_n``)
     - 1
     - west
     - as the position
     - none
     - 1
     -
   * - Register return (``reg_return``)
     - 4
     - west
     - east column: stack, over the west column to the west strip, OR of the four, relay
     - none
     - 4
     -
   * - Echo sums (``echo_valid``, ``echo_i0`` to ``echo_q1``)
     - 65
     - east
     - west column: stack, over the east column to the east strip; east column: into the east strip
     - none
     -
     - 65
   * - Test and BIST (``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``, ``wrp_mode``, ``bist_start``,
       ``bist_done``, ``bist_fail``)
     - 16
     - north
     - south row from the south strip; north row through the east strip and the north strip
     - none
     -
     -
   * - Partition clock (``clk``)
     - 1
     - south
     - clock cells beside the pin in the horizontal channel, as now
     - 1 a partition
     -
     -
   * - Total
     - 175
     -
     -
     -
     - 93
     - 65

Against the present boundary, the partition loses 79 pins (75 to 9 on its register bus, 50 to 37 on the
position) and the channels lose every bus. The top's nets along the channels come from the counts above the
table. The 93 west-edge pins and the 65 echo pins lie under free TopMetal2 tracks in both rows, and at different
heights of the partition, because an input's track and an echo's track would meet inside the vertical channel. The
test pins lie on the north edge west of the code copy, between 20 and 240 um.

Vertical channel and TopMetal2 heights
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

A pin height ``h`` is given in the partition's own coordinates from its south edge, which faces the horizontal
channel in both rows, so a pin at ``h`` lies at y = 1,260 + ``h`` um in the north row and at y = 1,220 - ``h`` um
in the south row.

The top's TopMetal2 straps stay 5 um wide on a 100 um pitch, with VSS centred at y = 67.5 + 100k um and VDD at
y = 12.5 + 100k um (the lowest VDD strap at 112.5 um), all in die coordinates. The grid script counts its offset
from the core's lower edge (11.34 um) to the first VSS centre and lays VDD 45 um above, so the offset is 56.16 um.
The pattern is mirror-symmetric about the channel's centre line at y = 1,240 um, VSS onto VDD, so a height that is
free in one row is free in the other. Each strap covers two 4 um tracks, and no strap lies in the horizontal
channel (y = 1,220 to 1,260 um), which keeps all 10 of its TopMetal2 tracks. The edge buses keep their rule (the
two outermost straps of each rail along the north and south edges, widened to 25 um with a 5 um keep-out). The
lowest of them spans y = 55 to 80 um, so none reaches the core's edge. The north VDD bus at y = 2,100 to 2,125 um
lies over the north row, though, and closes the heights from 834 to 870 um.

A free height is ``h = 2 + 4i`` um (``i`` from 0 to 219) with ``h mod 100`` not 6, 10, 50 or 54 and ``h`` outside
834 to 870 um. There are 176, numbered ``n`` = 0 to 175 from the south edge (``h`` = 2, 14, 18, 22 and so on).
The pins take them as follows, each bus from bit 0:

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge, layer
     - Place
     - Order from the south or west end
   * - 93 inputs and the register return
     - west, Metal5
     - even ``n`` from 0 to 174, and ``n`` = 1, 3, 5, 7 and 9
     - ``reg_return``, ``reg_sel``, ``reg_serial``, ``rst_n``, ``seq_fetch``, ``seq_apply``, ``seq_step``,
       ``trk_valid``, ``trk_locked``, ``trk_wrap1``, ``trk_inc1``, ``trk_pos0``, ``trk_rho0``, ``trk_rho1``,
       ``code_valid``, ``code_first``, ``code_data``
   * - 65 echo sums
     - east, Metal5
     - odd ``n`` from 33 to 161 (``h`` = 166 to 774 um), clear of the frame table
     - ``echo_valid``, ``echo_i0``, ``echo_q0``, ``echo_i1``, ``echo_q1``
   * - 16 test and BIST pins
     - north, Metal4
     - x = 20 + 14k um (``k`` from 0 to 15), west of the code copy
     - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``, ``wrp_mode``, ``bist_start``, ``bist_done``,
       ``bist_fail``
   * - ``clk``
     - south, Metal4
     - x = 436.38 um, as now
     -

A Metal5 pin is 0.5 um along the edge and 1.0 um deep, centred on its height. Over the west column the inputs use
93 of the 176 heights of a row (53%), and over the east column the echo sums use 65 (37%). Apart from ``n`` = 0
to 10, which hold the return, the frame nets and ``rst_n`` nearest the channel, an input has an unused or echo
height on either side, and so does every echo sum.

The vertical channel spans x = 1,620 to 1,660 um. The grid script draws one strap pair in its middle, in place of
the two straps that the 50.4 um pattern would put there, and two columns of via stacks beside the partition edges:

.. list-table::
   :header-rows: 1

   * - x (um)
     - TopMetal1
     - Use
   * - 1,620.00 to 1,623.87
     - none
     - clearance to the west column
   * - 1,624.82 (centre)
     - west stack column, 1.9 um pads
     - west column's echo sums: Metal5 from the pin, TopVia1, pad, TopVia2, then TopMetal2 east
   * - 1,627.60 to 1,637.60
     - VSS strap, 10 um
     - vias to the Metal1 rails at every row, 6 um wide and centred
   * - 1,640.78 (centre)
     - one routing track
     - left to the router
   * - 1,644.00 to 1,654.00
     - VDD strap, 10 um
     - vias to the Metal1 rails at every row, 6 um wide and centred
   * - 1,656.74 (centre)
     - east stack column, 1.9 um pads
     - east column's inputs and return: TopMetal2 to or from the west, TopVia2, pad, TopVia1, then Metal5 to the
       pin
   * - 1,657.69 to 1,660.00
     - none
     - clearance to the east column

Every gap in the table is at least the 1.64 um spacing of TopMetal1. A stack stands at the height of its pin and
holds one pad on each 4 um TopMetal2 track, 2.1 um from the next, so each column holds every height of a row, and
the Metal5 run between a stack and its pin never passes under a strap. The grid script draws both columns as part
of each net's wiring, at the heights of the pin table, so the router only joins their ends. Metal2 and Metal4 keep
63 of their 95 tracks each beside the via arrays, which with the one TopMetal1 track gives the 127 tracks of the
table above. The pair keeps the 20 um of copper of the present channel straps, and VDD, the rail with less margin
at ``d9d978e``, gains 4 um. Static drop is judged at the first top layout of the boundary, against the top's share
of 1.0% (0.845% on VDD at ``d9d978e``), since the stand-in partitions of the route trial draw no current.

Drivers of the partition inputs
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

In the layout of ``d9d978e`` the registers that drive ``trk_pos0`` and ``seq_step`` stood in the south and east
strips. Left there, they would be about 5 mm from the north-east partition's west edge, where the 6.0 ns input
budget covers about 2.9 mm. At the planned boundary every register that drives a partition input is held in one
placement region of the west strip, x = 100 to 300 um and y = 1,040 to 1,440 um, level with the horizontal
channel. Other cells may also be placed there. The region holds:

- ``position_advance`` whole, with the output registers of ``trk_valid``, ``trk_locked``, ``trk_pos0``,
  ``trk_inc1`` and ``trk_wrap1``;
- ``frame_stepper`` whole, with ``seq_fetch``, ``seq_apply`` and ``seq_step``;
- ``carrier_phase`` whole, with ``trk_rho0`` and ``trk_rho1``;
- the core reset synchronizer, whose output drives ``rst_n``;
- the relay registers of the code broadcast, the frames and the return.

From the region, the longest route to an input pin runs up to 0.87 mm along the west strip to its height and
1.36 mm over the west column on TopMetal2, with a buffer at the strip end, about 2.3 mm against the 2.9 mm that the
6.0 ns budget covers. ``rst_n``, with 3.0 ns, lies at ``h`` = 46 um, so its route is about 1.5 mm, most of it on
TopMetal2. ``position_advance`` stays one cycle from the chip NCO's registers to its output registers, so the
tracking loop is drawn towards the region, and the route trial checks the slack into the region as well as out of
it. The cycle plan is unchanged: positions reach the pins in cycle ``j + 5`` and carrier table addresses in
``j + 9``.

If the trial or a later layout misses these paths, the positions, step control and carrier addresses pass a relay
register in the region together, and ``rst_n`` a second reset stage there. The partition pins then see every one
of them a cycle later (positions in ``j + 6``, carrier addresses in ``j + 10``, echo sums out in ``j + 16``), the
combiner delays the saturated sum one cycle less, and the DAC output stays in cycle ``j + 24``, so the advance of 48
samples is unchanged. The partitions leave reset a cycle after the top, before any frame can reach them.

Levers
^^^^^^

.. list-table::
   :header-rows: 1

   * - Lever
     - Decision
     - Gain
     - Cost
   * - Register bus as 4-bit frames, read-back four bits a partition, ORed at the top
     - taken
     - 180 nets to 24 (4 shared, 4 selects, 16 returns)
     - about 40 cells a partition and 120 at the top; a write takes 11 cycles on the bus and a read returns 11
       cycles later than now; writes at most one every 12 cycles (now 8)
   * - The same as 1-bit frames
     - rejected
     - 6 pins more saved a partition
     - 41 cycles a write, so loading four frame tables takes about 0.75 ms in place of 0.21 ms
   * - Read-back chained through the partitions
     - rejected
     - none over the OR
     - a return input on every partition and crossings against the echo's direction
   * - Chip position as a position and a step, with a copy of the chip NCO in each partition
     - rejected
     - 29 nets more than the increment
     - about 700 cells and its power in every partition; a full state load at commit, because the partition clock
       is stopped before it; the code length sent to the partition; the new step within two cycles of the filter
       to keep the same pin cycle
   * - Chip position as ``trk_pos0`` and the increment to sample 1
     - taken
     - 13 nets
     - about 85 cells a partition and 30 at the top, exact by construction, no latency
   * - Test and BIST ports on the north edge
     - taken
     - 16 nets a partition out of the channels
     - the north row's test routes of about 5 mm through the east and north strips; shift budget of the test pins
       16 ns; relays for the north row's BIST start and results
   * - Reset and register bus on a second edge
     - taken with the functional inputs on the west edge, where they come from
     -
     -
   * - South strip units placed so that their nets stop climbing
     - the code broadcast no longer climbs, since its pins face west; nothing else moved
     - 18 nets of the south half
     - none; the remaining 40 nets fit, and fences crowded the fenced units in run B
   * - Long buses on TopMetal2 over the partitions, via stacks in the vertical channel
     - taken
     - every bus out of the horizontal channel
     - a strap pair of 10 um in place of the present two in the vertical channel, and two drawn stack columns;
       pins at fixed heights; a buffer at each strip end of a run; runs of 1.36 mm without a buffer (about
       0.12 pF from the layer's capacitance)
   * - TopMetal2 straps centred at 67.5 and 12.5 um modulo 100 um
     - taken
     - 176 free heights in both rows, 10 TopMetal2 tracks in the horizontal channel
     - the taps move with the outermost straps; static drop judged again
   * - Drivers of the partition inputs in a region of the west strip
     - taken
     - routes of about 2.3 mm at most in place of about 5 mm
     - the path from the chip NCO into ``position_advance`` is checked in the route trial
   * - A relay stage for positions, step control and carrier addresses
     - in reserve
     - a whole cycle for the routes from the west strip
     - about 80 flops, and one cycle of the combiner's delay
   * - Carrier phase copy in the west strip
     - taken
     - 20 nets no longer run west from the east strip, and 50 controls no longer run east along the north strip
     - none

In reserve, if the heights or the stack columns do not close in the route trial: the echo sums can be chained through the east column (the east
partition adds the west partition's sum, which crosses the vertical channel straight), which frees the 65 tracks
over the east column and their stacks, at about 700 cells a partition and two cycles that the combiner's delay
gives back. The sum inputs then take the east edge's echo heights on the west edge, which the inputs leave free,
and cross the channel without a stack.

Interface at the planned boundary
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The Sefton-ERG interface document, section "Register frames at the planned boundary", gives the frames, their
timing at the partition pins and what the host sees. In the partition, ``reg_sel`` and ``reg_serial`` pass wrapper
cells like every input. A beat counter and the existing address and write-data registers assemble the frame on the
partition clock ahead of the partition's root gate, beside the second input stage, and synthesis gates them by
their load enables. They must not sit behind the root gate, which opens only in the second cycle after the first
beat leaves the wrapper, so a counter there would lose that beat. The 11th beat of a write frame, or the 3rd beat
of a read frame, issues the same internal write or read pulse as the present ``reg_wr`` or ``reg_rd`` would, in the
same cycle relative to that beat, and opens the root gate as those do now. The pulse is formed from the wrapper
cells' copy of that beat, before the partition can see whether ``reg_sel`` falls after it. The partition therefore
carries out a frame at that beat and ignores every further beat until ``reg_sel`` falls, as the interface document
states. The read data are loaded into a 28-bit shift register beside the output wrapper cells of ``reg_return``,
on the same clock, and those cells hold zero outside the eight return cycles, so that the top can OR the four
returns.

At the top, ``partition_bus`` sends the frames and receives the returns. A frame is timed from the cycle ``s`` in
which the sender drives its first beat. The partition sees that beat in ``s + 1`` (frame cycle 0), and the
receiver takes return nibble ``k`` in ``s + 7 + k``, after the OR of the four returns and the relay. A write is
complete for the sender when its last beat leaves in ``s + 10``, and a read when its last nibble arrives in
``s + 14``. The next frame leaves no earlier than ``s + 12``, and after a read no earlier than its completion in
``s + 15``. Each partition has its own hold count, loaded with 15 in every cycle in which a beat to that partition
leaves the sender or a return cycle from it is due. Its clock stays requested while a request to it waits or its
count runs, so a frame to another partition never stops its clock before a posted entry has reached the frame
table.

The top computes ``trk_inc1 = (trk_pos1 - trk_pos0) mod (N 2^9)``, from 0 to 512, as
``{carry, advanced1[23:15]} - {0, advanced0[23:15]}`` in ``position_advance``, and ``trk_wrap1`` as the carry of
sample 1 out of chip ``N - 1`` (``carry && last0``). Both are registered with ``trk_pos0`` and reach the pins in the
same cycle ``j + 5``. The partition rebuilds the second position between its wrapper cells and its second input
stage:

.. code-block:: text

   pos1 = trk_wrap1 ? {15'd0, (trk_pos0[8:0] + trk_inc1)[8:0]} : trk_pos0 + trk_inc1

A wrap between the samples can only follow a sample 0 in chip ``N - 1``, since the step is below one chip, so the
partition needs no code length. The chip NCO, the loop filter and the dump are unchanged, so the tracking loop
still updates the NCO 8 cycles after the dump, within the 10 of its limit. The carrier phase copy keeps its
registers and gives ``trk_rho0`` and ``trk_rho1`` in cycle ``j + 9`` as now. The code broadcast reaches the
partitions one cycle later than now, which changes no output while the last beat of a commit arrives before the
first ``seq_fetch`` of lock. The bench asserts that.

At a core reset the partitions are reset with the top, every relay, frame counter and shift register clears, and
``reg_sel`` is low from the first cycle after the reset ends. A frame cut by the reset has no effect.

A host reset reaches ``partition_bus`` through the packet decoder's synchronizer and clears a request whose first
beat has not left. The beat and return counters, the hold counts and the record of the frame in flight stay on the
core reset alone, so a frame whose first beat has left finishes at the partition, and a write in it takes effect.
While the synchronized host reset is low, the frame in flight is marked stale. A stale frame completes no request:
the receiver takes its return and drops it, and the sender starts no frame until the stale frame is complete and
12 cycles have passed since its first beat. The mark is needed because the packet parser can request again about
11 cycles after ``host_rst_n`` rises, before a stale read's last nibble has arrived in ``s + 14``, and that nibble
would otherwise complete the new request. Only a frame issued after the reset completes a request.

In the inward-facing mode the wrapper cells of ``reg_sel`` and ``reg_serial`` hold, so the beat counter sees a
constant input, and in the outward-facing mode the cells of ``reg_return`` hold. The chains lose 79 wrapper cells
and gain 33 frame flops in the partition (2,735 to about 2,690 scan flops, 673 a chain), and the top gains about
90 flops in relays, the return register, the hold counts and the stale mark (about 1,033 a chain). ``wrp_mode``
and ``test_mode`` stay static. ``scan_in``, ``scan_out`` and ``scan_en`` are timed in shift with 16 ns outside the
partition: the top's 10 ns and 6 ns of wire for the north row. The north row's ``bist_start``, ``bist_done`` and ``bist_fail`` pass a relay
register, so its BIST starts and ends a cycle after the south row's. The BIST handshake is a level on each
partition and the top waits for every ``bist_done``, so the relay changes no result. Every path of the plan stays
in one cycle, and no timing exception is added.

These checks come with the change:

- an assertion at the top that ``reg_sel`` stays high for exactly 11 or 3 cycles with the matching first beat,
  and that no frame starts while a return is due;
- an assertion at the top that every completion belongs to a frame issued after the last host reset, and that
  each partition's clock enable is high for 15 cycles after its last beat or return cycle;
- an assertion in the partition that ``reg_return`` is zero outside the eight cycles after a read that it carried
  out, and that no read is carried out while a return is still being sent;
- a bench of ``echo_partition`` alone that sends both frames and malformed ones (12 beats after ``0001``,
  4 beats after ``0000``, another first beat, a frame cut at every beat, two frames without a low cycle between
  them) and checks the registers and ``reg_return`` against the frame rule;
- ``+test=reset_host`` with a host reset of one ``host_clk`` cycle at each cycle of a read frame, followed in the
  first cycle after release by a read of another partition and, in a second pass, by a write, checking the
  response's address and value and the written register;
- ``+test=workload`` with a frame-table write to one partition followed at once by a write to another while
  idle, then a core reset before lock, with the echoes compared with the model after lock;
- a proof (a small miter in the equivalence check, or sby) over the inputs of ``position_advance`` that the top
  can hold: any phase, a chip below ``N``, ``N`` from 256 to 32,768 with ``chip_minus_length`` equal to the chip
  minus ``N``, and a step from 2^21 to 2^24 - 1. It compares the position rebuilt from ``trk_pos0``, ``trk_inc1``
  and ``trk_wrap1`` with the top's own ``trk_pos1``. Over free inputs the rebuild is not exact (``trk_pos0`` in
  chip 5 with ``trk_wrap1`` set gives chip 0), but no top state sends such inputs. A bench assertion compares the
  two on every cycle with ``trk_valid`` high;
- the bench assertion on the code broadcast above;
- the route trial below, and after it the flow check of the net counts after global routing, which also tests
  every partition pin height against the TopMetal2 straps in both rows.

The partition's pins change, so the partition is laid out again, and the top's clock legs are closed again,
though its clock pin does not move.

Size at the planned boundary
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The partition loses 79 wrapper cells and their enables (about 160 cells) and gains the frame logic, the return
shift register and the position adder (about 200 cells), so it stays within 0.5% of 18,800 synthesized cells. The
top gains about 90 flops, the increment and the OR (about 280 cells), loses the 32-bit read multiplexer, and swaps
the repeaters along the channels for those at the strip ends of the TopMetal2 runs. Its size moves by about 1%. The
die stays 3,220 x 2,300 um, since the 40 um taken from each channel go to the east and north strips, so no Size
figure of the tables above moves by more than the cell-count check's 10%. These are estimates from the RTL plan,
not from a synthesis.

Route trial
^^^^^^^^^^^

Before the boundary's RTL is written, the top is routed against a stand-in of the partition that has the planned
pins. The trial shows whether the vertical channel, the TopMetal2 heights and the placement region hold as planned.
It runs in a separate work tree, as the runs of the run record "Top layout to GDS" did, with 4 threads and seed 1,
and none of its settings enters the flow until it passes. Its runs are recorded in that run record. It ran in
seven runs over three attempts and did not pass, and a second trial with the top's units placed by the data flow
("Placement of the top's units" below) did not pass either.

.. list-table::
   :header-rows: 1

   * - Input
     - In the trial
   * - Partition view
     - the abstract that the flow writes from the routed partition of ``d9d978e``, with every signal pin replaced
       by the pins of "Vertical channel and TopMetal2 heights". Its size, obstructions and TopMetal1 supply pins
       stay as written.
   * - Partition timing views
     - the slow and fast views of ``d9d978e``, in which each planned pin takes the arcs of the present pin that
       stands in for it (table below)
   * - Top netlist
     - the synthesized top of ``d9d978e``, with its partition connections rewritten as in the table below
   * - Relays
     - a buffer on every relayed net, placed in the region as the relay's stand-in: the code broadcast (18 nets),
       the frame nets (4 shared, 4 selects) and the returns (16); and one on each north-row BIST net in the east
       strip's north corner

.. list-table::
   :header-rows: 1

   * - Planned pin
     - Present pin whose net and arcs it takes
   * - ``trk_inc1[9:0]``
     - ``trk_pos1[9:0]``
   * - ``trk_wrap1``
     - ``trk_pos1[10]``
   * - ``reg_sel``
     - that partition's ``reg_wr``
   * - ``reg_serial[3:0]``
     - ``reg_wdata[3:0]``
   * - ``reg_return[3:0]``
     - that partition's ``reg_rdata[3:0]``
   * - every other pin
     - itself

The present pins without a planned one (``trk_pos1[23:11]``, ``reg_rd``, ``reg_addr``, ``reg_wdata[31:4]``,
``reg_rdata[31:4]`` and ``reg_rvalid``) lose their partition connection, and the top's loads of ``reg_rdata[31:4]``
and ``reg_rvalid`` are tied low. The carrier phase copy keeps its place in the netlist (``u_combiner.u_carrier_phase``) and is held in the
region with the other drivers.

.. list-table::
   :header-rows: 1

   * - Top setting
     - In the trial
   * - Die and core
     - 3,220 x 2,300 um (1.4:1), core as now
   * - Partitions
     - x = 300 and 1,660 um, y = 340 and 1,260 um, north row R0 and south row MX, so both channels are 40 um
   * - Strips
     - west 300 um, east 240 um, south 340 um, north 160 um
   * - SRAMs, pins, soft blockages
     - as now: SRAMs along the south edge, ``core_clk`` on the west edge at y = 1,240 um, soft blockages in both
       channels and in the north strip east of the west strip
   * - Placement region
     - x = 100 to 300 um, y = 1,040 to 1,440 um: ``u_track_loop.u_position_advance``,
       ``u_track_loop.u_frame_stepper``, ``u_combiner.u_carrier_phase``, ``u_clock_control.u_core_reset`` and the
       relay stand-ins
   * - TopMetal2 straps
     - 5 um on a 100 um pitch, offset 56.16 um (VSS centres at 67.5 + 100k um, VDD 45 um above), edge buses and
       taps as now
   * - TopMetal1 straps
     - as now, except in the vertical channel, where the pair and the stack columns are drawn as in "Vertical
       channel and TopMetal2 heights"
   * - Routing
     - Metal2 to TopMetal2, clocks from Metal3. The nets that cross a column are held to Metal5 to TopMetal2, as
       runs A and D held theirs. Layer adjustments as now in the strips, and no TopMetal2 adjustment over the
       columns and in the channels.

The trial runs the top's stages as the flow does, from floorplan to detailed route: grid, placement, clock tree,
global route with its repair, and detailed route. It passes when every row below holds.

.. list-table::
   :header-rows: 1

   * - Measure
     - Pass
   * - Global route
     - no gcell over capacity in either channel or on TopMetal2 over either column, from the router's congestion
       report summed by area as for runs A to D
   * - Nets across each channel half, counted across cut lines as for the table of planned nets
     - at most 60% of the free tracks (90 in each horizontal half, 76 in each vertical half), and none of them a
       net of the partition boundary; the counts are recorded beside the planned 22, 19, 40 and 4
   * - TopMetal2 over each column, each row
     - every run at its planned height, 93 over the west column and 65 over the east column; any other net there
       keeps to heights that no pin takes
   * - Stack columns
     - every input and return of the east column drops at x = 1,656.74 um, every echo sum of the west column
       climbs at x = 1,624.82 um, and no other net uses TopMetal1 in the vertical channel but on its middle track
   * - Detailed route
     - no violation in the channels, on TopMetal2 over the columns, or in the strips within 100 um of a channel.
       Violations elsewhere are recorded.
   * - Setup at the slow corner, with global-route parasitics
     - no negative slack into the region's registers or from them and from the relays to the partition pins,
       ``rst_n`` included

If it fails, the steps below are taken in order, each followed by the trial again:

#. TopMetal2 over a column overflows in the global route while every run keeps its height: the router's gcells
   see fewer TopMetal2 tracks than the layer has. The grid script then draws the runs over the columns as well,
   from the strip-end buffer to the stack, as it draws the stacks.
#. The vertical channel or a stack column fails: the echo sums are chained through the east column (the lever in
   reserve above), which empties the west stack column and the TopMetal2 over the east column.
#. The slack into or out of the region is negative: the relay stage of "Drivers of the partition inputs" is taken.
#. The top's own nets exceed 60% of a channel half: the trial's record lists them by unit, and the plan is
   reviewed again before any RTL is written.

If none of these passes, the boundary is not built, the channels stay at 80 um, and the miss stays listed with its
figure.

Placement of the top's units
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The route trial's runs 3 to 7 held only the registers that drive the partition inputs in a region and left the rest
of the top to the placer, which stacked the top's own logic along the west strip: run 7's worst row there carried
about 1,245 upright wires where the router counts 847 tracks. This plan places the top's units by the data flow,
holds those that the data flow joins most in one region sized from their whole cell area, and counts the tracks that
each strip needs. Synthesis keeps
hierarchical names on registers and macros alone, so each logic cell is given the unit that the cells joined to it
hold most (``flow/trial/units.py``), and the nets whose pins span a line of a strip are counted from a placement
(``flow/trial/crossings.py``). Both scripts stood in ``flow/trial/`` with the trial (run record "Top layout to
GDS", "Route trial of the placement plan", which names their commits).

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Area (um2)
     - Place in the plan
     - Data flow that puts it there
   * - Front end (``u_front_end``)
     - 861
     - 14,753
     - hub
     - takes the ADC samples from the pins on the west edge, in the corner (y = 20 to 330 um)
   * - Derotator (``u_derotator``)
     - 6,296
     - 81,320
     - hub
     - takes the front end's samples, feeds the tracking loop (102 nets)
   * - Tracking loop with the chip decision (``u_track_loop``)
     - 5,596
     - 119,871
     - hub
     - takes the derotated samples and the code replica from the code store (93 nets), gives the chip decisions to
       the code writer (38)
   * - Carrier phase copy (``u_combiner.u_carrier_phase``)
     - 832
     - 15,464
     - hub
     - reads the loop filter's ``kappa`` and ``adj`` (56 nets) and the derotator's controls (35), drives
       ``trk_rho0`` and ``trk_rho1``
   * - ``position_advance`` and ``frame_stepper``
     - 351
     - 7,977
     - hub
     - take the chip NCO's position (55 nets) and the step commands from the packet decoder (47), drive the
       position and step buses
   * - Packet decoder (``u_packet_decoder``)
     - 3,325
     - 77,629
     - hub
     - its registers set every unit, most of all the tracking loop (253 nets); the host streams run up the west
       strip to the pins on the north edge
   * - Relays (stand-ins) and the core reset synchronizer
     - 162 and 2
     - 2,130
     - region in the west strip at the level of the horizontal channel, x = 100 to 341 um
     - the code broadcast, register frames and returns, and ``rst_n``, beside the strip-end buffers of both rows
   * - Code writer (``u_code_writer``, without its SRAMs)
     - 1,440
     - 37,310
     - south strip, left to the placer
     - between the chip decisions, the capture buffers and the code store
   * - Capture buffers A and B, code store
     - 3 SRAMs
     - 79,720, 79,720 and 150,100
     - along the south edge from x = 1,482 to 3,180 um, in that order
     - moved east, so that the hub has the south strip's west part
   * - Combiner (``u_combiner`` without the copy)
     - 1,911
     - 49,847
     - east strip, left to the placer
     - sums the echoes from the partitions' east edges for the DAC pins
   * - Test logic (``u_test_controller``, ``u_mbist``)
     - 969
     - 23,727
     - south strip, left to the placer
     - the test port on the south edge (x = 1,000 to 1,450 um) and the SRAMs' BIST

The hub is one region, x = 10 to 1,462 um and y = 11 to 336 um in the south strip (474,000 um2 of box for
312,000 um2 of cells, 66%), held through global placement and then released, so that the clock tree and the repair
can put their buffers in it. The areas are those of the trial's netlist, from the synthesized top of "Route trial";
the labels also give the fixed strip-end buffers to the unit beside them (about 180 of the cells above, 130 of them
the combiner's). The clock control's gates (154 cells, 4,222 um2) stand beside their domains, and the layout's
repair adds about a tenth.

The units are joined by these nets of the synthesized top, counted a pair of units at a time: packet decoder and
tracking loop 253, derotator and tracking loop 102, chip decision and tracking loop 99, code store and tracking loop
93, code store and test logic 84, front end and packet decoder 77, derotator and front end 76, carrier phase copy and
tracking loop 56, ``position_advance`` and tracking loop 55, code writer and packet decoder 47, code writer and
tracking loop 40, code writer and chip decision 38, and the partitions and the combiner 263, the relays 96,
``position_advance`` 72 and the carrier phase copy 43. The packet decoder's registers set every unit and the tracking
loop reads from five, so in a strip of 341 um neither can stand at one end without its nets crossing the strip's
middle.

.. list-table::
   :header-rows: 1

   * - Strip, direction of the count
     - Capacity (tracks across a line)
     - 80%
     - Run 7, west strip stack
     - Run 11, plan by order
     - Run 16, hub
     - Release 1.2 at 80 um
   * - West strip, upright tracks across a row (341 um)
     - 847
     - 678
     - 1,273 at y = 1,184 um
     - 1,533 at y = 1,273 um
     - 951 at y = 340 um
     - 979 (300 um wide)
   * - South strip, horizontal tracks across a column (340 um)
     - about 850 beside the SRAMs, fewer over them
     - about 680
     - 774 at x = 1,229 um
     - 744 at x = 1,273 um
     - 925 at x = 347 um
     - 982
   * - East strip, upright tracks across a row (199 um)
     - about 490
     - about 390
     - 457 at y = 1,310 um
     - 421 at y = 1,279 um
     - 430 at y = 1,292 um
     - 386 (200 um wide)

The capacity is the router's with the flow's layer adjustments (Metal2 0.4, Metal3 0.3, Metal4 to TopMetal2 0.15):
847 upright tracks summed over run 7's worst row of the west strip, 15 to 17 horizontal tracks a gcell of 6.3 um in
the south strip beside the SRAMs, and the east strip by its width. A net is counted where its pins' bounding box
spans the line, the least that a route needs, on each run's global-route DEF. In the west strip's stack of run 7 the
count (1,273) is 2.2% above the router's usage (1,245). In the hub, whose nets spread over two directions, it
overstates: run 16's counts stand above the west strip's capacity at the corner and above the south strip's next to
it, where the router left 138 and 89 gcells over capacity.

The west strip cannot hold the top's units at 80% of its capacity in any order along it. Stacked by the order that
gives the fewest nets between units across the worst row (run 11), the strip's worst row needed 1,325 upright tracks
against 847, more than run 7, because regions at the placement density left the strip's top fifth empty; spread
over the whole strip with the derotator in the south strip (run 13) it needed 1,268. Only the hub in the south
strip's west part, with the SRAMs moved east, leaves the strips near their capacity: the count still exceeds 80%
in the corner's rows and columns, so the plan does not meet the 80% that it aims at, but the router left 228 gcells
over capacity over the whole die, against 4,981 in run 7 and 4,688 in the layout of release 1.2 at 80 um. The east
strip stays above 80% in every run: it carries the north row's 130 echo sums down to the DAC pins, and at 199 um
it has no width to spare, since the die is held at 7,406,000 um2 by the sign-off's die area goal and the west and
east strips share 540 um.

This plan changes the reviewed plan in three places, which the design review's cases 33 to 41 take up: the registers
that drive the partition inputs stand in the hub and not in one region at the level of the horizontal channel
(case 30), the SRAMs move to the east end of the south strip, and the packet decoder's host port registers stand
about 2 mm from the host pins, since held beside them (run 18) the streams' FIFO nets climbed the whole west strip.

Clock tree
----------

The ``core_clk`` port is on the west edge level with the horizontal channel. The trunk runs along that channel to
a clock control cell beside each partition's clock pin (the test clock mux, then the partition's root gate) and
to the top's own root gates. Three gate levels inside the partition need about 2.1 to 2.3 ns, so the partition
leg gets 2.6 ns and the top leg 2.0 ns.

.. list-table::
   :header-rows: 1

   * - Budget, slow corner
     - Value
   * - Top port to partition clock pin
     - 2.0 ns at most
   * - Partition clock pin to any partition sink
     - 2.6 ns at most
   * - Port to any flop or SRAM clock pin, flat
     - 4.6 ns planned, 5.1 ns limit
   * - Skew over every ``core_clk`` sink, flat, each corner
     - 0.4 ns planned, 0.7 ns limit

The insertion limit comes from the ADC and DAC blocks, whose trees match this one, so data move
system-synchronously across the ports.

The power plan's domain root gates (section "Power") put most of the top's registers behind two gate levels:
their domain's root gate and then the gates that synthesis infers. On the first layout with the root gates the
tree clocked them up to 0.86 ns after the partitions' SRAMs (flat skew 0.860 ns at slow), so the layout places a
buffer ahead of each partition's clock pin, which moves the partitions' sinks towards the middle of the top's
arrivals, and a buffer after each partition's root gate. Because the partitions' SRAMs are the earliest sinks, the
final stage chooses these two cells for each branch on the extracted route, so that every partition's clock pin
comes just inside the top leg's budget (1.94 ns aimed at, 1.96 ns at most, before the last route). The
partition's clock pin is fixed on its south edge at 436.4 um, where the top's clock cells beside it were placed.

The layout fixes the core clock mux ``u_core_mux`` where the two channels cross, in the middle of the die, and each
partition's test clock mux and root gate in the channel beside that partition's clock pin. The top's own root gates
are left to the placer. Left to the placer as well, the muxes had gone to the east edge, and the trunk ran 3 mm east
and 2.3 mm back to the west partitions (top leg 2.33 to 2.43 ns). The tree is built with the slow corner alone,
which gives the four partition branches even arrivals, and its trunk from the ``core_clk`` pin to the five clock
muxes is then replaced by three levels of ``sg13g2_buf_16``: one at the pin, one where the channels cross and one
beside each pair of partition muxes. The tree builder's own trunk changes with the placement below it, and on one
placement it had six levels and brought the partitions' clock pins 2.17 to 2.37 ns after the pin. With this trunk
the pins come about 1.45 ns after the pin before the final stage, which reaches the target with a delay gate
(``sg13g2_dlygate4sd2_1``) or a buffer at each partition's clock pin.

The tree's wires on the thin metals set most of the top's insertion: the tree builder balances on placement
estimates, and on the extracted route the wires' resistance delayed the top's registers by up to 2.3 ns and spread
them over 0.75 ns. The clock nets that span 800 um or more, the trunk and the upper levels of the domain trees, are
therefore kept to Metal5, TopMetal1 and TopMetal2 without the tree's double-spacing rule. Kept to the two top metals
alone, the nets of 400 um or more left shorts between clock nets on TopMetal2 after the final route, since few
tracks run between the supply straps along the south strip. The partitions' clock-enable registers, clocked ahead of the partition gates, come earliest; the global-route
stage puts a delay cell ahead of each of the top's registers clocked more than 0.25 ns before the median of the top's
registers, and the final stage shortens the buffer chains above registers that come late. The sign-off holds the port
registers' clocks within 0.5 ns of their mean, so the final stage also puts a delay gate
(``sg13g2_dlygate4sd3_1``) ahead of any port register clocked more than 0.4 ns before it; on the final layout none
needs one.

On the final layouts the top leg is 1.866 to 1.945 ns and the partition leg 1.704 to 1.707 ns at slow. The flat
insertion is 3.763 ns at slow, and the flat skew 0.620 ns at slow, 0.399 ns typical and 0.283 ns fast, within its
limit of 0.7 ns (clock insertion check on the layouts of ``ec95364``). The earliest sink at slow is a partition
clock-enable register (3.143 ns) and the latest a register of the packet decoder (3.763 ns). On these layouts no
register was clocked early enough at global route to get a delay cell.

Power
-----

.. list-table::
   :header-rows: 1

   * - Workload
     - Run
     - What is clocked
     - Limit
   * - Full load
     - ``+test=workload``
     - tracking locked, all eight targets
     - reference
   * - Partial load
     - ``+test=partial``
     - tracking locked, one target a partition
     - 60% of full load, total and standard-cell power
   * - Idle
     - ``+test=idle``
     - input registers, signal detector, packet decoder, FIFOs, TAP
     - 15% of full load, standard-cell power

Power is measured at the typical corner on the final netlists with extracted parasitics. At least 90% of the
flops are behind clock gates. The partition grid has Metal5 straps, which also cross the SRAMs' Metal4 supply
pins, and TopMetal1 straps, which are the partition's supply pins. The top grid adds TopMetal1 straps in the
strips and channels, TopMetal2 straps across the whole die, and Metal5 straps over the top SRAMs, whose supply
pins are upright Metal4 stripes that TopMetal1 cannot reach directly. Supply enters at five taps a rail on
TopMetal2 along the north and south edges: VDD three north and two south, VSS two north and three south.

Static drop is at most 2% a rail at 1.25 times full-load power. Drop is linear in current, so it is judged at
full-load power against 1.6%, shared as 1.0% at the top and 0.6% inside the partition, since the two add.

Power plan
~~~~~~~~~~

The top stops every unit that a workload does not use at a root gate next to the clock root, holds the inputs of
what it stops, and regenerates the carrier phase in the combiner instead of carrying it there from the derotator.
Each target restores the carrier in its own Doppler rotation, so that the combiner rotates nothing (section
"Carrier restore" below). The partition's own gates already stop a muted target, and the top stops the whole
partition outside lock.

The RTL holds all of the plan: the domains, their gates and enable registers, the input masks, the register
enables of the packet decoder and the carrier phase copy. The layout does not place the root gates and the partition
gates beside ``u_core_mux`` at the west edge as "Clock domains" below describes: the core clock mux stands in the
middle of the die, each partition's gate beside that partition's clock pin, and the top's root gates near their
loads, and each partition's clock pin has a buffer ahead of it (section "Clock tree"). The budget below was drawn up from the
measurements at 9ed0795, before the change. The final layout, with the carrier restore in the targets, is
measured with the power runs of ``make power-runs`` on the layouts of ec95364 (typical corner, final netlists and
extracted parasitics, each run's steady state):

.. list-table::
   :header-rows: 1

   * - Workload
     - Top, own cells and SRAMs (mW)
     - Partition, mean of two instances (mW)
     - Block (mW)
     - Share of full load
   * - Full load
     - 37.73
     - 16.61
     - 104.17
     - 
   * - Partial load
     - 37.64
     - 10.38
     - 79.17
     - 76.0%
   * - Idle
     - 5.67
     - 0.010
     - 5.71
     - 5.5%

Idle meets its limit of 15%, and partial load misses its limit of 60%. With the combiner's rotation, the budget
below predicted 80.3%, and the layouts of fb78ae1 and 034bdde measured 80.1% and 80.0% (111.30, 89.08 and
5.25 mW at 034bdde). The gating share on the final netlists of ec95364 is 92.6% at the top, 99.3% in the partition
and 97.5% for the block.

No design of this partitioning can meet the partial-load limit with two targets a partition. Partial load runs half
the targets, so with ``T`` the targets' power at full load and ``C`` that of everything else, the ratio
``(C + T / 2) / (C + T)`` is at most 0.6 only if ``C <= T / 4``. The targets draw 37.04 mW at full load (the two
``echo_target`` rows of the power breakdown, four copies), so everything else would have to draw at most 9.26 mW.
The derotator and the tracking loop alone draw 12.7 mW and the clock trees of both levels 26.5 mW, and none of
them depends on the number of targets (power runs on the layouts of ec95364, ``runs/power_breakdown.rst``).
The limit stays as specified, and is listed as open.

Clock domains
^^^^^^^^^^^^^

The top's registers fall into the clock domains below. Each root gate is a ``clock_gate`` instance
(sg13g2_slgcp_1) in ``clock_control`` with ``scan_en`` on its test enable. Its enable is a register that is set in
the cycle after the condition in the table holds, and stays set for the drain, the number of cycles given, after
the condition's last cycle. A condition that holds in one cycle alone therefore keeps a domain with a drain of 15
open for 16 cycles. The core reset clears the enable registers. The gate passes the clock edge that ends each cycle
in which its enable register is set.

.. list-table::
   :header-rows: 1

   * - Clock
     - Root gate
     - Clocks
     - Open while
   * - ``core_root_clk``
     - none
     - clock control, front end, ``start_count`` of the tracking loop, packet decoder, the combiner's valid delay
       and ``dac_valid``, BIST control
     - always
   * - ``track_clk``
     - ``u_track_gate``
     - derotator, tracking loop without the chip decision and ``start_count``, master store wrapper, the
       combiner's carrier phase
     - ``start_count`` not 0, ``nco_run`` set, state not idle, or memory BIST running or holding the SRAMs
       (``bist_running`` or ``sram_hold``), and 31 cycles after that
   * - ``decision_clk``
     - ``u_decision_gate``
     - chip decision
     - ``start_count`` not 0, ``nco_run`` set or state not idle, except in the locked state, and 15 cycles
       after that
   * - ``writer_clk``
     - ``u_writer_gate``
     - capture check, commit and broadcast, both capture buffer wrappers
     - state pull-in, capture, check or commit, or memory BIST running or holding the SRAMs, and 15 cycles after
       that
   * - ``combiner_clk``
     - ``u_combiner_gate``
     - combiner without its valid delay and ``dac_valid``
     - partition clocks on for tracking or BIST (state commit or locked, the 64 cycles after, or
       ``bist_running``), and 15 cycles after that
   * - ``part_clk[p]``
     - ``g_partition[p].u_gate``
     - partition ``p``
     - as in "Partition clock"

Assertions in the RTL check every gate of this table, of "Partition clock" and of the partition's table against
the specification in every bench run at both levels: that a gate is open in each cycle that its condition and drain
give, with its test enable counted, that it is closed in every other cycle, and that a core reset closes it. Each
check reads the gate instance's enable and test enable and the signals that its condition names, and counts the
window with ``$past``, so that it adds no logic. Windows that reach back across a reset are left out, and a core
reset is judged only once it has fallen from high, because a gate-level run can start with the reset low and every
register at random. At the top a reset is judged from its second cycle. Inside the partition, whose clock stops
during a reset, a check that a gate is open is made only while the root gate was open in every cycle that the check
reads, and the root gate itself is checked only to close on time. The partition's reset checks are clocked on both
edges of ``rst_n``: each starts where ``rst_n`` falls from high and is judged at the release that follows, when the
enable of the root, code copy, frame table and every target gate must be low unless ``test_mode`` is high. The
partition bus checks each clock request against the accesses that it covers.

The sign-off's mutant check simulates the design without its assertions, and a bench may not read inside the
design, so the testbench checks the gates that clock an SRAM through the SRAM models as well, which count the
functional clock edges of each memory. No memory is clocked while the core reset is held. In the idle run the
master store is clocked exactly 34 times after the reset and each capture buffer 18 times, and after the
configuration no code copy, master store or capture buffer is clocked at all.

The host side of the FIFOs stays on ``host_root_clk`` and the TAP on ``tck``, both free, and the BIST engines keep
their gate on ``bist_clk``. In idle only ``core_root_clk``, ``host_root_clk`` and ``tck`` run, with a partition
clock for the cycles of a register access. After every core reset, memory BIST holds the SRAMs (``sram_hold``) for the first three
cycles after the reset releases the core, so the track domain passes 34 clock edges and the writer domain 18 before
they close when nothing else opens them. Inside each partition the code copy gate has no term for a register
access, so the code copies are not clocked in idle. From pull-in to commit the track, decision and writer clocks run as
well. In lock, at full and partial load, the track and combiner clocks and the partition clocks run, and the chip
decision, capture, check and commit are stopped. Beyond the units of the idle row, idle clocks only the control
that has to see a change of state: the enable registers and reset synchronizers of the clock control,
``start_count``, which starts pull-in, the BIST control with its synchronizers, and the combiner's valid delay,
because ``dac_valid`` follows ``adc_valid`` in every state.

Each root gate is placed right after the core clock mux ``u_core_mux`` at the west edge, so that the whole tree of
its domain stops with it, including the trunk of ``combiner_clk`` along the horizontal channel. The partition root
gates move there too, with their test clock muxes and enable registers, so that the four trunks along the channel
stop with them (0.63 mW in every workload at 9ed0795). Every enable register is placed beside its gate, because
the gate is clocked early in the tree and its enable has that much less of the cycle. A root gate adds about
0.3 ns at the slow corner to its domain, and the tree builder delays the free domain to match. At 9ed0795 the
flat insertion delay is 3.653 ns at most and the skew 0.628 ns at the slow corner. If the flat check shows a skew
above 0.7 ns at any corner, move the gate of the latest domain one level down the tree, to the branch of its
strip.

A stopped unit has its inputs held, so that ADC data toggle nothing behind the signal detector. The front end
passes its samples to the derotator ANDed with the track enable register, and zeros while that register is clear,
and the detector reads the input registers unmasked. The chip decision takes its two samples, both chip
boundaries, both middle flags and both chip indices ANDed with the decision enable register, so that all its logic
holds still in lock while the correlators go on with the same samples. Its ``active`` input is constant in lock
and is not masked. The code writer, the combiner and the partitions need no masks, because all their inputs come
from registers of stopped domains or stopped partitions.

The plan changes no output. A gate opens before its domain is needed and closes only when the registers behind it
hold values that no running unit reads. The first edge through the track and decision gates comes two cycles after
``start_count`` is loaded, three cycles before ``nco_run`` rises. The decision gate closes 15 cycles into lock,
after the correlators have taken their last decision-directed replica (5 cycles), and when it opens again for the
next pull-in, the chip decision clears its history in the cycles before its first sample, as it does now in idle.
The writer gate is open from pull-in, so that the last-chip register follows ``CODE_LEN`` until capture. The 31
cycles of the track drain cover the pipelines behind it, among them the 9 stages of the carrier phase copy. The combiner
gate closes after the 64 cycles that keep the partitions clocked past lock, by which time the mute has reached the
DAC registers, so that the DAC samples stay zero while it is closed.

At 9ed0795, 1,159 of the top's 4,805 registers have no clock gate. The table gives what each group gets. Synthesis
left the combiner's enables as multiplexers. They read ``echo_valid`` straight from the partition pins, and
synthesis keeps a multiplexer for an enable that arrives late. Behind ``combiner_clk`` they need no gate of their
own.

.. list-table::
   :header-rows: 1

   * - Registers without a gate at 9ed0795
     - Bits
     - Plan
   * - combiner carrier phase delay (``u_phase_delay.line0``, ``line1``)
     - 260
     - removed (see "Carrier restore")
   * - combiner ``in_i0`` to ``in_q1``, rotation factors, sine and cosine, ``live``
     - 386
     - ``combiner_clk``
   * - combiner ``dac_valid``
     - 1
     - free
   * - tracking loop (``periods``, chip decision ``history``, state and flags), derotator
     - 100
     - ``track_clk``, chip decision on ``decision_clk``
   * - tracking loop ``start_count``
     - 3
     - free
   * - code writer
     - 27
     - ``writer_clk``, master store wrapper on ``track_clk``
   * - host interface ``in_data``, ``in_last``
     - 33
     - enable ``cfg_tready`` (a register) in place of the ``cfg_tvalid`` pin
   * - partition bus ``reg_addr``, ``reg_wdata``
     - 40
     - enable ``request`` (a register) in place of the strobe that starts an access, which reads
       ``part_clock_ready`` and ``part_clock_request``
   * - top registers ``PULLIN_DUMPS``, ``LOSS_DUMPS``, ``FRAME_STEPS``, ``STEP_PERIODS``, ``CONTROL.run``
     - 32
     - one clock gate on the register write strobe
   * - other packet decoder registers (``sts_tdata``, ``response_data``, synchronizers, handshake flags)
     - 140
     - free
   * - front end (input registers, signal detector)
     - 95
     - free
   * - clock control (enable registers, reset synchronizers)
     - 19
     - free
   * - BIST control and its synchronizers, TAP state
     - 23
     - free

The write strobe of the top registers drives a ``clock_gate`` instance of its own, because synthesis infers no
gate for fields narrower than its minimum. Synthesis of the RTL of the power plan gave the top 4,520 registers
(the carrier phase copy takes off 476 and adds 147, and the four new gates bring 4 enable registers and 17 drain
bits), of which 285 were free (93.7% behind clock gates). With the carrier restore in the targets the top has
4,110 registers, still with 285 free (93.1%), and the partition 2,735, of which 18 are free (99.3%). Synthesis
infers gates for the host interface, the partition bus and the drain counters. You can repeat the count with
``scripts/gating_share`` on the synthesized netlist.

Carrier restore
^^^^^^^^^^^^^^^

Each target turns its echo by ``rho(n)`` as well as by its Doppler phase. At 9ed0795, when the combiner still
rotated the summed echo by ``rho(n)``, the derotator carried ``theta`` and its step
through nine registers of 24 bits to its outputs, and the combiner delayed the table address through 13 stages of
two 10-bit registers. These 476 registers drew 3.98 mW at full load (1.77 mW in the derotator and 2.21 mW in the
combiner, with the wires along the north strip).

The combiner regenerates the phase instead. A copy of the carrier NCO (module ``carrier_phase``, on ``track_clk``,
in the combiner) runs on the derotator's controls delayed by 7 cycles. Only ``nco_run`` and ``adj_strobe`` pass
through 7 one-bit stages. While ``nco_run`` is set, ``kappa`` and ``adj`` change only in the cycle of
``adj_strobe`` and then hold for a dump of 256 cycles, so the copy reads ``adj`` undelayed. It cannot read
``kappa`` undelayed, because the live value is already new in the 7 pin cycles before the delayed strobe, and it
reloads ``CAR_STEP`` as soon as ``nco_run`` falls. The copy therefore holds the ``kappa`` of each update in a
register from ``adj_strobe`` to its delayed strobe, where its own step register takes it. Between updates the copy
steps with its own register, and while its delayed ``nco_run`` is low it takes the live ``kappa``, since those pin
cycles carry no echo. The copy works on pin cycle ``j`` in cycle ``j + 7`` and registers ``rho[23:14]`` of both
samples in cycle ``j + 9``, which drive the partitions' ``trk_rho0`` and ``trk_rho1`` pins. Up to ``034bdde`` the
copy ran 15 cycles behind and fed two sine tables in the combiner, which rotated the sum of the partitions.

The fold of the carrier restore into each target's Doppler rotation is the third attempt at the partial-load
limit, after the gating of the top in synthesis and the domain gates of this plan. Measured on the layout of
``034bdde`` with the power runs of ``make signoff``, the combiner's rotation drew 8.4 mW at full load (products
5.93 mW, factors 0.96 mW, sine and cosine 0.78 mW, the sum ``s_i + s_q`` 0.74 mW). Each partition takes the
carrier's table address at its boundary beside the positions, stages it once and adds it to the Doppler table
address of each target: 40 registers a partition and two 10-bit adders a target. The same change takes out what only carried
values to their pin cycle: the partition's echo sum leaves two cycles earlier (128 registers a partition less in
``target_sum``), and the combiner sums the partition pins without its input registers (256) and delays the
saturated sum, the narrowest point of the path, to the DAC pin cycle. The estimate before the change was a saving
of about 7 mW in every locked workload, which would leave partial load near 79%, so the fold does not decide the
partial-load limit either. Measured, the top's cells fell from 47.94 to 36.46 mW at full load and each
partition rose from 15.84 to 16.83 mW, and partial load came to 75.8% (power runs of ``make signoff`` at d9d978e;
76.0% on the layouts of ec95364, table above).

Budget
^^^^^^

The budget is counted over the steady state of each run (see "Measuring power"). Full-load standard-cell power of
the whole block is the top's cells plus four times the partition's standard cells. The SRAMs draw under 0.01 mW in
every run, so the totals and the standard-cell figures agree to the digits shown. The partition's budget is its
measurement. The budget was drawn up for the power plan with the combiner's rotation, before the carrier restore
moved into the targets, whose measurement is in "Power plan" above. Rows are rounded and may miss their totals by 0.02 mW. Each top row holds the
unit's cells, the clock buffers and gates that clock only its registers, and the buffers that the layout added in
its paths.

.. list-table::
   :header-rows: 1

   * - Unit (mW)
     - Measured full
     - Measured partial
     - Measured idle
     - Budget full
     - Budget partial
     - Budget idle
   * - Clock root, trunks and clock control
     - 3.40
     - 3.40
     - 3.24
     - 3.6
     - 3.6
     - 1.3
   * - ``front_end``
     - 1.75
     - 1.75
     - 1.49
     - 1.8
     - 1.8
     - 1.5
   * - ``derotator``
     - 10.29
     - 10.30
     - 1.04
     - 8.5
     - 8.5
     - 0.1
   * - ``track_loop`` without the chip decision
     - 10.09
     - 10.11
     - 1.75
     - 10.1
     - 10.1
     - 0.3
   * - ``chip_decision``
     - 0.79
     - 0.79
     - 0.13
     - 0.1
     - 0.1
     - 0.0
   * - ``combiner``
     - 22.46
     - 21.91
     - 5.26
     - 21.1
     - 20.5
     - 0.2
   * - ``packet_decoder``
     - 2.60
     - 2.60
     - 1.88
     - 2.1
     - 2.1
     - 1.4
   * - ``code_writer``
     - 0.80
     - 0.80
     - 0.70
     - 0.2
     - 0.2
     - 0.1
   * - Test logic (TAP, memory BIST)
     - 0.30
     - 0.30
     - 0.25
     - 0.3
     - 0.3
     - 0.3
   * - Port buffers and unassigned cells
     - 0.81
     - 0.80
     - 0.00
     - 0.8
     - 0.8
     - 0.1
   * - Top
     - 53.28
     - 52.74
     - 15.74
     - 48.6
     - 48.0
     - 5.3
   * - Partition, target 0
     - 5.31
     - 5.26
     - 0.00
     - 5.31
     - 5.26
     - 0.00
   * - Partition, target 1
     - 5.41
     - 0.43
     - 0.00
     - 5.41
     - 0.43
     - 0.00
   * - Partition, shared logic
     - 5.06
     - 4.75
     - 0.01
     - 5.06
     - 4.75
     - 0.01
   * - Partition
     - 15.78
     - 10.44
     - 0.01
     - 15.78
     - 10.44
     - 0.01
   * - Block (top and four partitions)
     - 116.4
     - 94.5
     - 15.8
     - 111.7
     - 89.8
     - 5.3
   * - Share of full load
     - 
     - 81.2%
     - 13.6%
     - 
     - 80.3%
     - 4.8%

With the budget, full load is 48.6 + 4 x 15.78 = 111.7 mW. Idle may draw 0.15 x 111.7 = 16.8 mW, and its budget is
5.3 + 4 x 0.01 = 5.34 mW (4.8%). Partial load may draw 0.60 x 111.7 = 67.0 mW, and its budget is
48.0 + 4 x 10.44 = 89.8 mW (80.3%). Over the same windows at 9ed0795, idle already meets its limit (13.6%, 1.7 mW
to spare), and the plan leaves 11.4 mW to spare. The budget changes at the top come from the plan: the derotator
loses the phase registers (1.8 mW), the combiner trades its phase delay for the phase copy (2.2 mW out, 0.8 mW
in), the chip decision and the code writer stop in lock, and the packet decoder's gated registers save their clock
pins. In idle every stopped domain is left with its leakage, and the free tree keeps about 400 of the 1,800 sinks
that the free clock feeds at 9ed0795.

No budget that keeps the top's locked work running meets the partial-load limit. The four partitions alone are at
10.44 / 15.78 = 66.2% of their full-load power, because a partition's shared logic (sum, boundary registers,
period monitor and clock root, 4.75 mW at partial load) runs for either target, and a muted target still draws
0.43 mW from inputs that keep toggling. A top that drew nothing would thus leave the block at 66%, and the top's
locked work (front end, derotator, tracking loop and combiner, 41 mW at partial load in this budget) takes it to
80.3%. The plan budgets 80.3%, and the miss stays listed as pending. No change inside the top reaches 60%.

Measuring power
^^^^^^^^^^^^^^^

You measure each workload with the sign-off power check on the final netlists and extracted parasitics at the
typical corner, over the run's steady state. For ``+test=workload`` the window runs from the bench's FIGURE
``steady_start_ns`` to ``steady_end_ns``. The partial and idle cases stay in their steady state to the end, and
their ``steady_end_ns`` reads 0, so their window runs from ``steady_start_ns`` to the end of the run. Averaged
over the whole run, full load would include the acquisition before lock. In the workload run the tracking loop is
locked for 51.7% of the time and the partitions are clocked for 60% (activity of the whole-run check at 9ed0795),
and the whole-run power runs of 731ca45 give 74.2 mW for the block at full load, against 116.4 mW over the steady
state.

The top's check gives the top's own cells and SRAMs as its power less the partitions, which it counts at the
figure of the partition's default run. Each partition is measured by the partition's own power check on the same
bench run and window, with the activity of its instance in the top's bench. At partial load ``u_part0`` and
``u_part2`` run target 0 and ``u_part1`` and ``u_part3`` target 1, so you measure ``u_part0`` and ``u_part1`` and
count each for two copies. The block is the top's cells and SRAMs plus four partitions, and its standard-cell
power leaves out the SRAMs of both levels. The gating share counts, on each level's final netlist, the flops whose
clock passes a clock gate cell on its way from the clock port.

The measured figures of the budget table come from these checks, run at 8e73872 on the final layouts of the
partition at 1d51914 and of the top at 9ed0795, with the windows above. Only ``u_part0`` was measured in those
windows, and it stands for all four copies. The split by unit groups the cells of each check's table of instances
by the registers they feed in the final netlist. Clock buffers and gates go with the unit whose registers they
clock, and those that clock several units form the clock root row. The budget columns are estimates, and the
final layout's figures are those of the table in "Power plan". Glitch power is not counted, because the check
takes its activity from a simulation without cell delays.

Test
----

The TAP (Sefton-ERG interface, "Test access port") holds IDCODE, BYPASS, the memory BIST control and status
registers and the wrapper instruction register, whose bits set each partition's ``wrp_mode``. Every flop is a scan
flop except the TAP and its registers. The top has four chains of its own and passes each partition's four chains
to the top ports, so there are twenty chains. A chain keeps to one clock tree, or has a lockup latch where it
changes, and never ends on a synchronizer's first stage. Clock gates have a test enable (sg13g2_slgcp_1) driven by
``scan_en``, so they are transparent in shift. Memory BIST runs a March C- test of all eleven SRAMs at core clock
through their BIST ports, started and read through the TAP. A core reset stops a run and clears MBIST_STATUS,
and ``trst_n`` stops it with the done bit low. In both cases the SRAMs leave their BIST ports under the rule in
"Memories".

Each level shares its own scan flops evenly among its four chains. A chain holds the planned length of its level
to within 1%, since the chains are cut between units, and the shortest chain of a level holds at least 99% of the
longest. Lockup latches are not counted, because they add no shift cycle. The top's chains are the longest, so
they set the shift time at about 45 us a pattern at 25 MHz. The floorplan check and the scan shift simulation
take the planned lengths from the table below, and each level's ``chain_limit`` setting in the flow must equal
its planned length. The top's scan flops are those of the RTL with the power plan's clock domains, which removed
the derotator's phase pipeline and the combiner's phase delay line.

.. list-table::
   :header-rows: 1

   * - Level
     - Scan flops
     - Chains
     - Planned chain length
   * - ``echo_partition``
     - 2,735
     - 4
     - 684
   * - ``sefton_erg``
     - 4,071
     - 4
     - 1,011

The partition's boundary registers are the cells of its core test wrapper. In the inward-facing mode the input
cells hold their value so that the core can be tested from the chains, and in the outward-facing mode the output
cells hold theirs so that the top's logic around the partition can be tested.
