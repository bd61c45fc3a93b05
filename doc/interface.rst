Sefton-ERG interface
====================

Sefton-ERG regenerates radar target echoes between the simulator's ADC capture block and its DAC drive
block. This document gives everything that is visible at its ports and registers: the ports of both levels,
the registers, the packets on the configuration and status streams, what each reset does, and the outcome
wherever two requests meet on one address or resource. The datapath arithmetic and the timing of the
tracking loop are given in the specification (Sefton-ERG specification, sections "Datapath" and "Tracking
and acquisition").

All numbers are two's complement where signed. Bit 0 is the least significant bit.

Top-level ports
---------------

The top is ``sefton_erg``. Every functional input is registered at the pins with no logic in front of the
register, and every functional output comes straight from a register. ``sts_tready`` also enables the status
output registers directly, because the stream handshake must take effect in the cycle that it is sampled.
``adc_valid`` and ``cfg_tvalid`` are also the load enables of the sample and data registers beside them.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``core_clk``
     - in
     - 1
     -
     - Core clock, 115 MHz (8.695 ns)
   * - ``core_rst_n``
     - in
     - 1
     - async
     - Core domain reset, active low
   * - ``host_clk``
     - in
     - 1
     -
     - Host stream clock, 62.5 MHz (16 ns), asynchronous to ``core_clk``
   * - ``host_rst_n``
     - in
     - 1
     - async
     - Host domain reset, active low
   * - ``adc_valid``
     - in
     - 1
     - core_clk
     - The two samples of this cycle are valid
   * - ``adc_i0``, ``adc_q0``, ``adc_i1``, ``adc_q1``
     - in
     - 12 each
     - core_clk
     - Two complex samples a cycle, sample 0 first in time, signed
   * - ``dac_valid``
     - out
     - 1
     - core_clk
     - The two samples of this cycle are valid
   * - ``dac_i0``, ``dac_q0``, ``dac_i1``, ``dac_q1``
     - out
     - 14 each
     - core_clk
     - Two complex echo samples a cycle, sample 0 first in time, signed
   * - ``cfg_tvalid``, ``cfg_tready``, ``cfg_tdata[31:0]``, ``cfg_tlast``
     - in, out, in, in
     -
     - host_clk
     - Configuration stream (AXI4-Stream slave)
   * - ``sts_tvalid``, ``sts_tready``, ``sts_tdata[31:0]``, ``sts_tlast``
     - out, in, out, out
     -
     - host_clk
     - Status stream (AXI4-Stream master)
   * - ``tck``, ``tms``, ``tdi``, ``tdo``, ``trst_n``
     - in, in, in, out, in
     -
     - tck
     - IEEE 1149.1 test access port, 25 MHz
   * - ``test_mode``
     - in
     - 1
     - static
     - Scan test mode: every clock root selects ``tck``, resets come from their ports
   * - ``scan_en``
     - in
     - 1
     - tck
     - Scan shift enable
   * - ``scan_in[19:0]``, ``scan_out[19:0]``
     - in, out
     - 20
     - tck
     - Scan chains: 4 a partition (``[4p+3:4p]`` for partition ``p``) and 4 of the top (``[19:16]``)

``dac_valid`` is ``adc_valid`` delayed by the pipeline latency of 24 cycles, and the DAC samples are zero in
every cycle with ``dac_valid`` low. The ADC samples of a cycle with ``adc_valid`` low are taken as zero. The DAC
samples are also zero while every target is muted.

While the core is in reset, ``dac_valid`` and the DAC samples are 0. While the host domain is in reset,
``cfg_tready``, ``sts_tvalid``, ``sts_tlast`` and ``sts_tdata`` are 0, and a core reset reaches them at
``host_clk`` edges (see "Resets"). While the TAP is in reset, ``tdo`` is 0.
Each ``scan_out`` bit follows the last register of its chain.

Partition ports
---------------

The partition is ``echo_partition``, parameter ``TARGETS`` (2 to 4, set to 2). Every input is registered at
the partition boundary and every output comes from a boundary register, and these registers are also the
wrapper cells of the partition's core test wrapper.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``, ``rst_n``
     - in
     - 1
     - Partition clock from the top's partition clock control, reset synchronous to it
   * - ``code_valid``, ``code_first``, ``code_data``
     - in
     - 1, 1, 16
     - Code broadcast beat (see "Code broadcast")
   * - ``trk_valid``, ``trk_locked``
     - in
     - 1, 1
     - The positions of this cycle are valid; tracking is locked
   * - ``trk_pos0``, ``trk_pos1``
     - in
     - 24 each
     - Chip position of samples 0 and 1, Q15.9, already advanced by the pipeline latency
   * - ``trk_rho0``, ``trk_rho1``
     - in
     - 10 each
     - Carrier table address of samples 0 and 1, already advanced by the pipeline latency, four cycles after
       the positions of the same samples, and taken only where those came with ``trk_valid`` high
   * - ``seq_fetch``, ``seq_apply``, ``seq_step``
     - in
     - 1, 1, 6
     - Frame step control (see "Frame steps")
   * - ``reg_wr``, ``reg_rd``, ``reg_addr``, ``reg_wdata``
     - in
     - 1, 1, 8, 32
     - Register bus, decoded for each partition at the top
   * - ``reg_rdata``, ``reg_rvalid``
     - out
     - 32, 1
     - Register read data and its one-cycle valid. ``reg_rdata`` holds its value until the next read.
   * - ``echo_valid``, ``echo_i0``, ``echo_q0``, ``echo_i1``, ``echo_q1``
     - out
     - 1, 16 each
     - Echo sum of the partition's targets for samples 0 and 1, signed
   * - ``test_mode``, ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, in, in, out
     -
     - Scan
   * - ``wrp_mode[1:0]``
     - in
     - 2
     - Wrapper mode: 0 functional, 1 inward-facing, 2 outward-facing (3 acts as 0)
   * - ``bist_start``, ``bist_done``, ``bist_fail[1:0]``
     - in, out, out
     -
     - Memory BIST of the code copy (fail bit 0) and the frame table (fail bit 1): a rising edge of
       ``bist_start`` starts it, the level is held through the run, and a fall stops it. ``rst_n`` also stops
       it, and clears ``bist_done`` and ``bist_fail``.

``echo_*`` in cycle ``t + 10`` is computed from the ``trk_*`` and step inputs at the partition pins in
cycle ``t`` and from ``trk_rho0`` and ``trk_rho1`` in cycle ``t + 4``. ``echo_valid`` is ``trk_valid`` delayed by
the same 10 cycles, and the sums are zero while it is low. In the inward-facing mode the input wrapper cells hold their value and the output cells pass the
core; in the outward-facing mode the output cells hold their value and the input cells capture the pins.

Code broadcast
~~~~~~~~~~~~~~

A code word holds 64 chips, chip ``64m + j`` in bit ``j`` of word ``m``. A chip bit of 0 stands for +1 and a bit of
1 for -1. The top broadcasts word ``m`` as four beats on consecutive cycles with ``code_valid`` high, beat ``b``
carrying bits ``[16b+15:16b]``. ``code_first`` is high on beat 0 of word 0 only, and the words follow in order from
0 to ``M - 1`` with ``M = ceil(N / 64)``. Gaps between words are allowed. Each partition writes every word to its
code copy at address ``m`` and keeps word 0 in a register as well. The partition has no code length register: it
takes ``N`` from the position stream as the chip index just before a period start plus one. A period start is a
wrap of the position from chip ``N - 1`` into chip 0, and a fall of the position after a correction that lowers
sigma is none (specification, "Chip NCO and chip position"). A period start between two cycles counts only from
``code_first`` until ``trk_valid`` falls, because outside commit and lock the partition clock runs only around
register accesses. Its code is valid once it has measured ``N`` and ``ceil(N / 64)`` words have been written since
``code_first``, and stays valid until the next ``code_first``, memory BIST (which overwrites the code copy) or
reset. The top's clock control keeps the partition clock running through commit and the period start that follows
it, so the partition sees both.

Frame steps
~~~~~~~~~~~

The frame table holds 64 steps of four target slots. ``seq_fetch`` with ``seq_step`` names the step that
will take over at the next ``seq_apply``. On ``seq_fetch`` each partition reads the entries of its slots for
that step into shadow registers, and each target fetches the code words for its new delay. ``seq_apply``
comes in the cycle whose ``trk_pos0`` or ``trk_pos1`` holds the first position of a new code period, and
the shadow parameters take effect from sample 0 of that cycle. ``seq_fetch`` leads ``seq_apply`` by at least
64 cycles. A target is muted (contributes zero) until a ``seq_apply`` at which it is enabled, tracking is
locked, the code is valid and the two code words for its new delay have arrived. Those words are fetched only
while the first three conditions hold, and not before the ``seq_fetch``. A target whose three conditions have
held for 40 cycles or more before the ``seq_apply``, counted from its ``seq_fetch`` at the earliest, is active
from that apply. With fewer it can stay muted until the next one. It is muted again from the first cycle with
``trk_locked`` low or without valid code.

A change of ``TARGET_ENABLE`` takes effect at the next ``seq_apply``. Counted at the partition pins, a
``seq_apply`` uses ``TARGET_ENABLE`` as left by every write whose ``reg_wr`` pulse comes before it, and a write
pulsed in the cycle of the ``seq_apply`` or later takes effect at the one after.

Configuration stream
--------------------

The host sends packets on the configuration stream. A packet is a header word followed by its payload, and
``cfg_tlast`` marks its last word. The header holds an opcode in ``[31:24]`` and an address in ``[15:0]``;
bits ``[23:16]`` are ignored.

.. list-table::
   :header-rows: 1

   * - Opcode
     - Packet
     - Payload
     - Action
   * - ``0x01``
     - Write
     - 1 to any number of words
     - Writes the payload to registers ``addr``, ``addr + 1`` and so on
   * - ``0x02``
     - Read
     - none (``cfg_tlast`` on the header)
     - Returns a read response on the status stream

A register address below ``0x1000`` that the register table lists is a top register. Address ``0x1000 + 0x100 p + a`` (``p`` 0 to 3,
``a`` 0 to 255) is register ``a`` of partition ``p``. Other addresses are unmapped.

The decoder carries out a packet word by word as the words arrive, so each payload word of a write has taken
effect before the next one is read. A write burst steps the 16-bit address by one a word. It runs on from one
partition's registers into the next partition's (``0x10FF`` is followed by ``0x1100``), and it fails at the first
unmapped word, for example at ``0x0D`` after ``0x0C``. A write to a read-only register is ignored without an
error.

Errors end the packet's processing: the decoder sends an error packet and, unless the failing word carries
``cfg_tlast``, discards the words that follow up to and including the next ``cfg_tlast``. A packet gives at most
one status packet: a read gives its response or an error, and a write gives nothing or an error.

.. list-table::
   :header-rows: 1

   * - Code
     - Error
   * - ``0x01``
     - Unknown opcode
   * - ``0x02``
     - Wrong length: a write with no payload, or a read whose header lacks ``cfg_tlast``
   * - ``0x03``
     - Frame table write refused because memory BIST is running: a write to a partition's ``FT_HIGH`` while
       ``STATE[10]`` is set. The words before it are written, and the entry and ``FT_ADDR`` are unchanged.
   * - ``0x04``
     - Unmapped address. A write stops at the first unmapped word, and the words before it are written. A read
       of a partition's ``FT_HIGH`` while ``STATE[10]`` is set also fails with this code.

Status stream
-------------

.. list-table::
   :header-rows: 1

   * - Packet
     - Word 0 (header)
     - Word 1
   * - Read response
     - ``0x82``, ``[23:16]`` 0, ``[15:0]`` address
     - register value
   * - Error
     - ``0xE0``, ``[23:16]`` error code, ``[15:0]`` address of the header
     - the header word that failed
   * - Lock event
     - ``0x90``, ``[23:16]`` 0, ``[15:8]`` 0, ``[7:0]`` new state (``STATE[7:0]``)
     - ``PERIODS`` at the change, including the period whose start begins lock
   * - Abort
     - ``0xEF000000`` alone, with ``sts_tlast``
     -

Every packet but the abort has two words, with ``sts_tlast`` on word 1. A lock event is sent whenever
``STATE.locked`` changes. A lock event that finds the status stream busy or full waits, and a newer change
replaces an event that has not started, so the host always learns the latest state. A change in the cycle that an
event starts is sent as a second event after it.

The two words of a packet are queued back to back, and packets never interleave. The status path holds four
words ahead of the output register. While the host does not take them, a read response or error waits, the
decoder takes no further configuration words, and ``cfg_tready`` falls once the four-word configuration FIFO is
full. A write packet needs no status room.

Registers
---------

Top registers
~~~~~~~~~~~~~

Registers are 32 bits; unused bits read 0 and ignore writes. A write to a read-only register is ignored.

.. list-table::
   :header-rows: 1

   * - Addr
     - Name
     - Access
     - Reset
     - Fields
   * - ``0x00``
     - ``ID``
     - RO
     - ``0x5EF7E001``
     - Design identifier
   * - ``0x01``
     - ``CONTROL``
     - RW
     - 0
     - ``[0]`` run: acquire and track when a signal is present
   * - ``0x02``
     - ``CODE_LEN``
     - RW
     - 1023
     - ``[15:0]`` code length ``N`` in chips, 256 to 32,768
   * - ``0x03``
     - ``CHIP_STEP``
     - RW
     - ``0x800000``
     - ``[23:0]`` nominal chip NCO step per sample, in 2^-24 chip
   * - ``0x04``
     - ``CAR_STEP``
     - RW
     - 0
     - ``[23:0]`` nominal carrier NCO step per sample, in 2^-24 turn, signed
   * - ``0x05``
     - ``DET_THRESHOLD``
     - RW
     - ``0x040000``
     - ``[23:0]`` signal detector threshold
   * - ``0x06``
     - ``CHECK_THRESHOLD``
     - RW
     - 16
     - ``[15:0]`` most mismatches for a checked period to be accepted
   * - ``0x07``
     - ``LOCK_THRESHOLD``
     - RW
     - ``0x020000``
     - ``[23:0]`` prompt magnitude for a dump to count as in lock
   * - ``0x08``
     - ``LOOP_GAINS``
     - RW
     - ``0xC0A5``
     - ``[3:0]`` chip proportional shift, ``[7:4]`` chip integral shift, ``[11:8]`` carrier proportional
       shift, ``[15:12]`` carrier integral shift
   * - ``0x09``
     - ``PULLIN_DUMPS``
     - RW
     - 8
     - ``[7:0]`` dumps of pull-in before capture
   * - ``0x0A``
     - ``LOSS_DUMPS``
     - RW
     - 4
     - ``[7:0]`` consecutive dumps below the lock threshold that end lock
   * - ``0x0B``
     - ``FRAME_STEPS``
     - RW
     - 1
     - ``[6:0]`` steps in a frame, 1 to 64 (0 acts as 1)
   * - ``0x0C``
     - ``STEP_PERIODS``
     - RW
     - 1
     - ``[7:0]`` code periods a step lasts, 1 to 255 (0 acts as 1)
   * - ``0x10``
     - ``STATE``
     - RO
     - 0
     - ``[2:0]`` acquisition state, ``[8]`` locked, ``[9]`` signal present, ``[10]`` BIST running,
       ``[11]`` last check failed
   * - ``0x11``
     - ``PERIODS``
     - RO
     - 0
     - ``[31:0]`` code periods that the chip NCO has started since the core reset: the start from chip 0 at
       pull-in, and every later start of chip 0 directly after a sample taken. Samples are taken while the
       acquisition state is not idle, and after a stop only until the chip in progress has ended (see below).
   * - ``0x12``
     - ``DET_LEVEL``
     - RO
     - 0
     - ``[23:0]`` last detector window sum
   * - ``0x13``
     - ``PROMPT``
     - RO
     - 0
     - ``[23:0]`` magnitude of the last prompt dump
   * - ``0x14``
     - ``MISMATCHES``
     - RO
     - 0
     - ``[15:0]`` mismatches of the last check

The acquisition states are 0 idle, 2 pull-in, 3 capture, 4 check, 5 commit and 6 locked.

A write to a read-write register takes effect in the cycle after the decoder takes its word, and the core reads
these registers continuously. ``DET_THRESHOLD`` applies at the end of each detector window, ``CHECK_THRESHOLD`` at
the end of each check, ``LOCK_THRESHOLD``, ``PULLIN_DUMPS`` and ``LOSS_DUMPS`` at the end of each dump,
``LOOP_GAINS``, ``CHIP_STEP`` and ``CAR_STEP`` at each loop update (the two steps also when pull-in starts),
``STEP_PERIODS`` at each code period while locked, and ``FRAME_STEPS`` when lock begins and at each ``seq_fetch``. A
loop update reads each field once, in its own cycle between the end of its dump and its correction, so a write
landing in that window can reach that update in part (for example the new chip proportional shift with the old
integral shift). Write ``CODE_LEN`` only while ``CONTROL.run`` is 0 and the state is idle, because a change while
tracking gives no defined result. Clearing ``CONTROL.run`` stops tracking. If the write takes effect in cycle ``c``,
the loop takes a correction whole when its new ``sigma``, ``kappa`` and ``adj`` take effect (specification, "Loop
update") in cycle ``c + 2`` or earlier, and takes no part of a later one. Samples are taken until the chip in
progress in cycle ``c`` has ended, at most 4 cycles later. The echoes of the samples of cycles up to ``c + 4`` still
leave on the DAC pins, and the DAC samples from those of cycle ``c + 5`` on are zero. ``STATE`` reads idle from 11
cycles after the write takes effect. A dump whose last sample is at the pins in cycle ``c`` or earlier still sets
``PROMPT``, with the value that it has without the stop, and a check whose period ends with a sample taken
(``PERIODS`` counts the period start that ends it) still sets ``MISMATCHES`` and ``STATE[11]``, all within 18 cycles
of the write taking effect. A later dump or check sets neither. A memory BIST start stops tracking in the same way
from the first cycle in which ``STATE[10]`` is set. Setting ``CONTROL.run`` starts pull-in after the next detector
window that finds a signal.

``STATE[9]`` and ``DET_LEVEL`` change at the end of each detector window, ``PROMPT`` at the end of each dump, and
``MISMATCHES`` and ``STATE[11]`` at the end of each check. ``STATE[10]`` is set from the cycle after the BIST
controller starts until it returns to idle, 16 cycles after the test ends, and the same flag refuses
``FT_HIGH`` writes. No register is written by both the host and the core.

Partition registers
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Addr
     - Name
     - Access
     - Reset
     - Fields
   * - ``0x00``
     - ``PART_ID``
     - RO
     - ``0x0000_TT01``
     - ``[15:8]`` ``TARGETS``, ``[7:0]`` 1
   * - ``0x01``
     - ``TARGET_ENABLE``
     - RW
     - 0
     - ``[3:0]`` one bit a target slot; bits of absent slots read 0
   * - ``0x02``
     - ``FT_ADDR``
     - RW
     - 0
     - ``[7:0]`` frame table entry: ``[7:2]`` step, ``[1:0]`` slot
   * - ``0x03``
     - ``FT_LOW``
     - RW
     - 0
     - ``[31:0]`` entry bits ``[31:0]``
   * - ``0x04``
     - ``FT_HIGH``
     - RW
     - 0
     - ``[15:0]`` entry bits ``[47:32]``; a write stores the whole entry at ``FT_ADDR`` and then
       increments ``FT_ADDR``
   * - ``0x05``
     - ``PART_STATUS``
     - RO
     - 0
     - ``[0]`` code valid, ``[7:4]`` target active (not muted), one bit a slot

A frame table entry holds the delay in ``[23:0]`` (Q15.9 chips), the Doppler step in ``[37:24]`` (signed, in
2^-24 turn per sample) and the gain in ``[47:38]`` (unsigned, 1023 is just below unity). The delay must be
below ``N`` chips.

A partition access is a one-cycle pulse of ``reg_wr`` or ``reg_rd`` with ``reg_addr`` and ``reg_wdata``. A
write takes effect at the end of the second cycle after the pulse. For a read, ``reg_rvalid`` is high for one
cycle, three cycles after ``reg_rd``, with the value that the register held two cycles after the pulse. The top
issues at most one partition access every 8 cycles, to any partition, and only once that partition's clock has
run for two cycles.

``PART_STATUS`` shows a change at most 12 cycles after its cause at the partition pins. For the code-valid bit
the cause is the last beat of the broadcast or the period start that measures ``N``, whichever comes later. For
a target-active bit it is the ``seq_apply`` that activates the target, or the first cycle with ``trk_locked`` low.

Addresses ``0x06`` to ``0xFF`` hold no register. They read as 0, ignore writes and draw no error. ``FT_LOW`` and
``FT_HIGH`` read back the values last written to them, not the table, and the host cannot read the frame table.
``FT_ADDR`` wraps from 255 to 0. A core reset clears the registers but not the frame table, whose entries stay as
they were apart from one being written when the reset arrived.

Register frames at the planned boundary
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The specification's planned boundary for 40 um channels (section "Planned boundary for 40 um channels" under
"Floorplan") replaces the partition's register bus and its second position. Until it is built, the ports and
timing above hold. The planned ports replace ``reg_wr``, ``reg_rd``, ``reg_addr``, ``reg_wdata``, ``reg_rdata``,
``reg_rvalid`` and ``trk_pos1``:

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``reg_sel``
     - in
     - 1
     - Frame select, decoded for each partition at the top, high for every beat of a frame
   * - ``reg_serial``
     - in
     - 4
     - Frame beats, shared by the four partitions
   * - ``reg_return``
     - out
     - 4
     - Read data, four bits a cycle in the eight cycles of a return, zero in every other cycle
   * - ``trk_inc1``
     - in
     - 10
     - ``(trk_pos1 - trk_pos0) mod (N 2^9)``, 0 to 512, taken where ``trk_valid`` is high
   * - ``trk_wrap1``
     - in
     - 1
     - Sample 0 lies in chip ``N - 1`` and sample 1 in chip 0

The partition rebuilds ``trk_pos1`` as ``trk_pos0 + trk_inc1``, or with ``trk_wrap1`` as the low 9 bits of
``trk_pos0[8:0] + trk_inc1``, so the echo arithmetic and its latency are unchanged.

A frame is a run of cycles with ``reg_sel`` high. The cycles below are counted at the partition pins from the
frame's first beat.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Write frame, ``reg_serial``
     - Read frame, ``reg_serial``
     - ``reg_return``
   * - 0
     - ``0001``
     - ``0000``
     - 0
   * - 1
     - ``addr[3:0]``
     - ``addr[3:0]``
     - 0
   * - 2
     - ``addr[7:4]``
     - ``addr[7:4]``, the last beat of a read
     - 0
   * - 3 to 10
     - ``wdata[4k+3:4k]`` in cycle ``3 + k``, cycle 10 the last beat
     - ``reg_sel`` low
     - 0
   * - 5 to 12 (read)
     -
     -
     - ``rdata[4k+3:4k]`` in cycle ``5 + k``

A write takes effect at the end of cycle 12, the second cycle after its last beat. A read returns the value that
the register held in cycle 4, two cycles after its last beat. These are the same delays from the last beat as the
present bus has from its pulse.

A frame starts in a cycle with ``reg_sel`` high after a cycle with it low. The partition acts on each beat as it
arrives, before it can see where ``reg_sel`` falls:

- A frame whose first beat is ``0001`` is a write, carried out at its 11th beat (cycle 10) with the timing above.
- A frame whose first beat is ``0000`` is a read, carried out at its 3rd beat (cycle 2). Its return follows in
  cycles 5 to 12 whatever ``reg_sel`` does meanwhile.
- The beats after the one that carries a frame out, and every beat of a frame with another first beat, are
  ignored until ``reg_sel`` falls.
- A frame that ends before the beat that would carry it out has no effect and gives no return.

Two frames without a low cycle between them are therefore one frame, and the second is ignored. The top sends only
the two exact forms, one frame at a time to any partition, with ``reg_sel`` low for at least one cycle between
them. It starts frames at least 12 cycles apart and none before the last return cycle of a read. It requests each
partition's clock on its own, from the request until 15 cycles after that partition's last beat or return cycle,
whatever frames follow to other partitions, and sends the first beat once that clock has run for two cycles.

The host sees two changes. Partition writes are carried out at most one every 12 core cycles, where the present
bus takes one every 8, so a long write burst to a partition fills the configuration FIFO sooner and
``cfg_tready`` falls more often. A whole frame table of 256 entries (513 payload words with ``FT_ADDR``) takes
about 54 us a partition in place of 36 us. A read of a partition register leaves its response about 11 core
cycles (96 ns) later, because the frame and the return take 11 cycles more and a relay register stands in each
direction. Values, order, errors, the reset outcomes and the outcomes where requests meet are unchanged, with the
8-cycle spacing read as 12. A core reset clears every frame in flight, and a frame that it cuts has no effect.

A host reset drops a partition access whose first beat has not left the top. A frame whose first beat has left
finishes at the partition, so a write in it takes effect, but it completes no packet: the data of such a read are
dropped, and the top sends no further frame until that frame has ended. A packet that the host sends after the
reset, even in the first cycle with ``cfg_tready`` high, is carried out by a frame of its own, and its response
carries its own address and value.

Test access port
~~~~~~~~~~~~~~~~

The TAP uses the IEEE 1149.1 state machine and instruction protocol with a 4-bit instruction register, but it has
no boundary-scan register, and ``tdo`` is driven at all times, holding its last bit outside Shift-IR and
Shift-DR. ``tdo`` changes on the falling edge of ``tck``. Test-Logic-Reset selects IDCODE.

.. list-table::
   :header-rows: 1

   * - Code
     - Instruction
     - Data register
   * - ``0x1``
     - IDCODE
     - 32 bits, ``0x05EF7001`` (manufacturer field to be assigned at integration)
   * - ``0x8``
     - MBIST_RUN
     - 1 bit; Update-DR with 1 starts memory BIST of all 11 SRAMs
   * - ``0x9``
     - MBIST_STATUS
     - 12 bits: ``[11]`` done, ``[10:0]`` fail bits (see below)
   * - ``0xA``
     - WRAPPER
     - 8 bits, ``wrp_mode`` of partition ``p`` in ``[2p+1:2p]``, 0 after reset
   * - ``0xF``
     - BYPASS
     - 1 bit

Any other code selects BYPASS. The IR captures ``0b0001``, BYPASS and MBIST_RUN capture 0, and WRAPPER captures
the current modes.

.. list-table::
   :header-rows: 1

   * - MBIST_STATUS bit
     - Meaning
   * - ``[0]``
     - capture buffer A failed
   * - ``[1]``
     - capture buffer B failed
   * - ``[2]``
     - master code store failed
   * - ``[2p + 3]``
     - code copy of partition ``p`` failed
   * - ``[2p + 4]``
     - frame table of partition ``p`` failed
   * - ``[11]``
     - the last run ended without being stopped

The fail bits read 0 while ``[11]`` is 0. The done bit is cleared when a run starts and by a core reset, and stays
0 after a run that a TAP reset stopped. A finished result stays readable through a TAP reset.

An Update-DR of MBIST_RUN with 1 starts a run only while the BIST controller is idle, the core is out of reset and
the TAP reset has been released. MBIST_RUN and WRAPPER are updated at the rising edge of ``tck`` that leaves
Update-DR. An update while a run is under way is ignored, and one during a core reset is lost. The update crosses
into the core clock, so one made in the last 20 ns before ``core_rst_n`` rises may start a run or be lost. A run
first stops acquisition and mutes every target, waits 32 cycles, and then tests every SRAM with March C-, which
takes a little over 5,120 cycles for the 512-word SRAMs. A completed run leaves every SRAM holding
zeros, apart from faulty bits, and a stopped one leaves them partly overwritten. A TAP reset through ``trst_n``
stops a run. Test-Logic-Reset reached through ``tms`` resets the instruction and the wrapper modes but does not
stop a run.

The wrapper modes act on the partitions at once, without a synchronizer, so set them before a test and hold them
through it.

Resets
------

Each domain has its own reset, asserted asynchronously and released in its own clock domain after two
clock edges. The synchronizers' stages are not on the scan chains: in test mode (``test_mode`` high) each
domain is reset from its port through them, on ``tck``, and the port is held inactive during shift.

.. list-table::
   :header-rows: 1

   * - Reset
     - What it does alone
   * - ``core_rst_n``
     - Clears the datapath, registers, tracking, code, partitions and the core side of both stream FIFOs.
       ``dac_valid`` is low and the DAC samples zero. Both FIFOs are cleared as a unit. The host side takes
       the reset at a rising edge of ``host_clk``, so a word can still be transferred at the first four rising
       edges after ``core_rst_n`` falls, and it then counts as sent on both sides. From the fifth,
       ``cfg_tready``, ``sts_tvalid``, ``sts_tlast`` and ``sts_tdata`` are 0 until the reset has been released
       in both domains. If the host was receiving a status packet, an abort word closes it once the FIFO
       restarts. If a configuration
       packet was open on the host side, the decoder discards words up to its ``cfg_tlast``; otherwise the
       next word is a header. A packet whose last word had been accepted but not yet carried out is lost
       without a response. A running memory BIST stops, MBIST_STATUS reads 0 until the next run ends, and the
       contents of every SRAM are undefined.
   * - ``host_rst_n``
     - Clears the host side of both FIFOs and, through them, the core side: both FIFOs restart empty,
       ``cfg_tready`` and ``sts_tvalid`` stay low until the reset has been released in both domains. The
       decoder abandons a partly received packet and takes the next word as a header. The status
       generator drops the rest of a packet that it was sending. Registers and tracking are kept. Read
       responses and errors not yet sent, status words in the FIFO and every lock event that the host has not
       taken in full are lost, including the event of any change of ``STATE.locked`` before the FIFOs restart.
       With ``sts_tready`` high and no other status traffic, the event of a change 24 or more core cycles
       before ``host_rst_n`` falls has been taken, and that of a later change may reach the host or be lost.
       Read ``STATE`` after a host reset. A partition access already sent to the partition completes, but the
       data of such a read are dropped.
   * - ``trst_n``
     - Resets the TAP to Test-Logic-Reset, the wrapper modes to functional, and stops a running memory
       BIST.

No port accepts a transfer while the logic behind it is in reset, and a transfer in the first cycle after
release is taken normally. A domain leaves reset at the second rising edge of its clock after its reset pin
rises, so its clock must run. The ADC pins are first sampled at the third rising edge of ``core_clk``.
``cfg_tready`` rises only when both stream domains are out of reset, and a word offered in its first cycle high
is taken.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Code broadcast write and prefetch read of the code copy in one cycle
     - The write goes first; the read waits. A target never reads a word that the current broadcast has not
       yet written, because targets are muted until the broadcast is complete.
   * - Host frame table write and sequencer read in one cycle
     - The sequencer's reads for a ``seq_fetch`` go first, one slot a cycle, and the posted write waits until they
       end. A shadow entry therefore holds the whole old entry or the whole new one. Counted at the partition pins,
       an ``FT_HIGH`` write pulsed before a ``seq_fetch`` is in the entries that the fetch reads, and one pulsed in
       the cycle of the ``seq_fetch`` or later is not. The host cannot see when a step is fetched, so a write to an
       entry of the next step lands before or after its fetch in free order, and takes effect at that step or at
       its next turn. Write a step's entries while it is not the next step, or while ``CONTROL.run`` is 0.
   * - Host frame table write during memory BIST
     - Refused with error 0x03 while ``STATE[10]`` is set, and the entry is unchanged. An entry accepted before
       that reaches the table before BIST does, and BIST then overwrites it, so load the frame tables again
       after BIST.
   * - Sequencer read or prefetch read during memory BIST
     - Not possible: BIST ends lock and mutes every target before it starts, and its hold keeps both idle until
       one cycle after BIST releases the SRAMs.
   * - Commit write and replica read of the master store in one cycle
     - The write goes first. They do not meet in operation, because replica reads come only in lock and commit
       writes only before it.
   * - Register read and write of one register in one cycle
     - Not possible at a port: the decoder issues one access at a time. No register is written by both the host
       and the core, and a read of a status register returns the value that it holds in the cycle of the read.
   * - Accesses to two partitions, or to a partition whose clock is stopped
     - The decoder makes one access at a time, in packet order and at least 8 cycles apart. It requests the
       partition's clock in the cycle after the access waits and sends the access once that clock has run for two
       cycles. The request lasts until 14 cycles after the access's strobe, or until a read's data return if that
       is later. An access to a partition whose clock is stopped therefore leaves the decoder two cycles later
       than one to a partition that is already clocked. An access that waits in the cycle in which the previous
       request to its partition ends is sent as one to a stopped partition.
   * - ``TARGET_ENABLE`` write and ``seq_apply`` in one cycle at the partition pins
     - The apply uses the old value, and the write takes effect at the next ``seq_apply`` (see "Frame steps").
   * - ``FT_HIGH`` write while the previous entry still waits for the table
     - Not possible: accesses are 8 cycles apart, and a posted entry waits at most ``TARGETS`` cycles for the
       sequencer. The partition asserts it.
   * - Clearing ``CONTROL.run`` and a state change in one cycle
     - The state returns to idle.
   * - Memory BIST started during traffic
     - Acquisition stops as when ``CONTROL.run`` is cleared (see "Top registers"), a lock event reports state 0 if
       the block was locked, every target is muted and the DAC samples are zero. Register traffic goes on, apart
       from ``FT_HIGH`` (errors 0x03 and 0x04). After BIST, acquisition starts again from idle if ``CONTROL.run`` is
       set, and the code is valid again after the next commit.
   * - MBIST_RUN update during a run, or during a core reset
     - Ignored during a run, and lost during a core reset.
   * - Capture write and check read of a capture buffer
     - Not possible: capture and check use different periods.
   * - Read response and error for one packet
     - Not possible: a packet gives at most one status packet.
   * - Lock event and read response or error waiting together
     - The read response or error is sent first, and the lock event follows.
   * - Two changes of ``STATE.locked`` before their event starts
     - One lock event is sent, with the latest state.
   * - Read response or error with the status path full
     - It waits for room, and the decoder takes no further configuration words meanwhile.
