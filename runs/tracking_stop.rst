Stop of tracking at the end of a dump or a check
================================================

Tests written from the interface and the specification found that clearing ``CONTROL.run`` just after a dump or
a check ended lost that dump's or check's result. ``PROMPT`` took a partial sum, because the chip decisions were
cleared while the correlators still held the dump's last samples, and ``MISMATCHES`` and ``STATE[11]`` kept the
previous check while ``PERIODS`` counted the period that ended the new one, because the capture and check
pipeline was cleared with the state. A memory BIST start stops tracking through the same path.

Mends
-----

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Result in the bench
   * - ``27f24eb``
     - The chip decision ring is kept until the correlators hold no sample, the chip open at the stop is decided
       from the samples it has, and the capture and check words, reads and counts go on after the state leaves
       acquisition
     - the check sweep passes; a clear landing in the last cycle of a dump still fails, because the chip that
       starts with that cycle's second sample was decided from that one sample, outside its middle half:
       ``PROMPT 00056dc5 after a stop taken in line 768: neither |P_I| 04b8d6 of dump 0 nor 05664f of dump 1``
   * - ``c27e0e7``
     - The loop takes no correction from the stop, the chip NCO runs 4 cycles longer and samples are taken until
       the chip in progress at the stop has ended; a dump whose last cycle follows the stop does not close, the
       state holds in those cycles, and a period start at the boundary that ends the last chip is counted. The
       forced decision of ``27f24eb`` is gone.
     - ``signoff run --only design,bench`` of the top at ``73a4879``: 17 of 17 items

The interface ("Top registers") and the specification ("Acquisition states") give the rule and its timing.

Test
----

The carrier run has a further phase (``tb/erg_tb_run_clear.svh``) on a case of its own, ``run_clear`` (N = 300,
110 Mchip/s, so about two samples a chip, every fifth chip of each odd period inverted, so that every check fails
with 60 mismatches). The case generator writes the model's dumps, checks and period starts beside it
(``results.hex``). Each stop is a replay from a core reset. The phase clears ``CONTROL.run`` with the write's host
edge swept in half-cycle steps around the end of dump 1 (line 775) and around the period start that ends check 0
(line 1519), and starts memory BIST five times near the end of dump 1. After each stop it reads the registers and
requires ``PROMPT`` to be the model's ``|P_I|`` of dump 0 or of dump 1 and nothing else, ``PERIODS`` to lie
between the model's counts, ``MISMATCHES`` and ``STATE[11]`` to be those of the last check whose ending period
start ``PERIODS`` counts, and ``STATE`` to be idle, and each of these to change once over the sweep.

On ``1133a32``, before the mends, the phase fails at the second BIST start with ``PROMPT 00054f7b after a stop taken
in line 773: neither |P_I| 04b8d6 of dump 0 nor 05664f of dump 1``. A copy that printed instead of stopping also
showed the partial sums 0x055715, 0x054F7B and 0x055EBD for clears in lines 768 to 773, and ``MISMATCHES 0 and STATE
00000200 with PERIODS 5`` after stops in lines 1512 to 1517, where 60 mismatches and ``STATE[11]`` set are due.

The phase adds 173 replays, about 326,000 core cycles, and 5 s to the carrier run at RTL. A probe on the run bit,
not committed, showed the landings of the write covering every cycle from 5 before to 38 after the end of dump 1 and
from 4 before to 34 after the check's period start.

What the test leaves open:

- The bench cannot see the landing of the write. The coverage rests on the write taking effect 6 or 7 cycles after
  the host edge that takes it, which only the probe measured.
- The registers are read 40 cycles after the host edge, which assumes the documented 18 cycles of settling.
- One dump end in pull-in and one failing check are swept, in one case. Stops while locked and a check that passes
  are not covered, nor one check's count replacing another's.
- The five BIST starts land 1 before to 9 after the dump's end, none in its last cycle and none at a check's end.

Whole corrections
-----------------

The loop filter loaded a correction's carrier part (``kappa`` and ``adj``) when the loop was running two cycles
after the dump closed, and its chip step five cycles later only if the loop was still running then. A stop seen
between the two loads therefore took the carrier part alone, and a stop seen just after the correction's effect
cycle ``E`` left the chip step out, while the chip NCO ran its last four cycles on the old step. ``82c18e8`` loads
the chip step whenever the same correction's carrier part was loaded. A stop whose write takes effect in cycle
``c`` now takes a correction whole when ``E <= c + 2`` and not at all otherwise, which the interface ("Top
registers") and the specification ("Acquisition states") state.

The carrier run has a further phase (``tb/erg_tb_loop_stop.svh``) on the case ``loop_stop``: N = 300 at 110
Mchip/s and 20 ppm fast, so about two samples a chip, noise 20, eight targets and ``PULLIN_DUMPS`` 2, locked from
line 1832. The model can freeze the loop from a given dump on, whole or with one part of each correction kept. The
generator takes the first correction of the steady state for which, at every stop from ``E - 4`` to ``E + 4``, the
stream expected and each of the other three (the normal, the frozen, the chip step alone and the carrier part alone)
differ in a DAC line that the stop shows. That is dump 7, taking effect in line 2326. It moves ``sigma`` by 846
(1.2 LSB of the partitions' Q15.9 position over the 48-sample advance) and ``kappa`` by 2, with an ``adj`` of
10,636. The generator writes ``frozen.hex``, the DAC stream with no correction from dump 7 on.

Each stop is a replay from a core reset. The host edge of ``CONTROL = 0`` is swept in half-cycle steps until the
stops cover every cycle from ``E - 4`` to ``E + 4``, and memory BIST is started six times near ``E``. The phase
takes ``c`` from the DAC, since the samples of cycle ``c + 5`` on are zero, and requires ``c`` to lie 5 to 8
cycles after the host edge and to rise with it. Every DAC line from ``E - 8`` to the last one shown must then match
``dac.hex`` if ``E <= c + 2`` and ``frozen.hex`` otherwise, and the 16 lines after it must be zero.

.. list-table::
   :header-rows: 1

   * - ``signoff run signoff/sefton_erg.toml --only design,bench``
     - Result
   * - at ``7e34913`` with the model, case and bench commits on top
     - bench 16 of 17 items, the carrier run fails: ``CONTROL.run cleared at E-8: stop in line 2325 (E-1) with the
       correction of dump 7 taken, DAC line 2350 is 1da97ffefd6bff1, expected 1daafffefd9fff1 (1da9400bfd6bff1
       without it)``
   * - at ``58dd7e6``, the mend ``82c18e8`` with those commits
     - bench 17 of 17 items in 554 s. In the carrier run, 23 replays cover ``E - 6`` to ``E + 10`` and take the
       correction from ``E - 2`` on, and the six BIST starts land in ``E - 6``, ``E - 5``, ``E``, ``E + 1``,
       ``E + 2`` and ``E + 5``

On ``7e34913`` a copy of the phase that printed instead of stopping, with five BIST starts landing in ``E - 1`` to
``E + 7``, missed at every stop in ``E - 2`` to ``E + 2``, from the run bit and from BIST, each time first at line
2350 (cycle ``E``), and matched the model at ``E - 6`` to ``E - 3`` and ``E + 3`` to ``E + 10``. A probe on the run
bit and the BIST flag, not committed, agreed with the stop cycle read from the DAC in every replay of that copy and of
the mended RTL. The phase adds 29 replays, about 85,000 core cycles (0.74 ms of simulated time) and about 1.3 s of
the carrier run's 6.06 s at RTL.

What this test leaves open:

- The stop's cycle is read from the DAC, so the test rests on the mute from cycle ``c + 5``, which only the probe
  confirmed independently.
- One correction in one locked case is swept. A correction in pull-in, one whose step is clamped and one at a period
  start or frame step are not covered, and no register is read after these stops.
- The BIST starts follow the 4.6-cycle tck grid and miss ``E - 4`` to ``E - 1``, ``E + 3`` and ``E + 4``.

Layout
------

Only the top changes. Its netlist placed differently, and the tree builder gave the trunk from the ``core_clk``
port to the clock muxes six levels, with a ``buf_1`` and a ``buf_2`` driving 750 um runs. The partitions' clock pins
came 2.17 to 2.37 ns after the port, and the final stage found no pair of branch cells within the top leg's
1.96 ns. The runs below are of the top from the clock tree on, on the netlists of ``27f24eb`` (the first two
rows and the first layout of the third) and ``c27e0e7`` (the rest); setup at slow, flat skew from ``make
check-clock``.

.. list-table::
   :header-rows: 1

   * - Tree stage
     - Result
   * - tree builder's trunk (scripts of ``0c59412``)
     - final stage stopped: no branch cells keep the top leg within 1.96 ns
   * - trunk buffers resized to ``buf_16``
     - detailed route left 19 violations
   * - hand-built trunk of three ``buf_16`` levels, ``buf_16`` on the buffers feeding the domain root gates, delay
       gates as leg cells
     - first placement: final route left 23 violations over the master code SRAM's pin edge; with the stop mend's
       second netlist and the violations' nets routed again first, final setup -0.612 ns, flat skew 1.264 ns
   * - as above, and each inferred clock gate moved to the middle of its registers
     - final setup -1.106 ns, skew 1.531 ns after the detailed route
   * - hand-built trunk and delay gates only (``a42763f``)
     - final setup +0.145 ns, hold +0.081 ns, no route violation; legs 1.963 to 1.984 ns, insertion 4.555 ns,
       flat skew 1.452 ns at slow, 0.933 ns typical and 0.659 ns fast against 0.7 ns; the top's sign-off failed
       on its port skew alone (``part_enabled_before[3]``, the last register of a scan chain, 0.906 ns before
       the port registers' mean at slow against 0.5 ns)
   * - as above, and in the final stage a delay gate ahead of each port register clocked over 0.4 ns before their
       mean (``a3d6f71``, kept)
     - one register delayed; final setup +0.145 ns, hold +0.109 ns, no route or antenna violation; flat skew
       1.452 ns at slow, 0.933 ns typical and 0.658 ns fast

The skew misses its limit. The earliest sinks are the partition clock enables beside the partition gates (3.10 ns
at slow), and the latest are the top's packet decoder and tracking registers (up to 4.56 ns): the tree builder gave
most of the top's registers 18 buffer levels, where the layout of ``0c59412`` had 15, and the partitions' legs stand
at the top leg's budget.

Sign-off
--------

The runs were made in one checkout with 4 threads and placement seed 1 for the layout; the top was built by ``make
top-gds`` from the tree stage on, its placement being that of the stop mend's netlist.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``signoff run signoff/echo_partition.toml --record`` at ``73a4879``, the partition's layout of ``1187d5f``
     - SIGNOFF PASS (29 checks), setup +0.790 ns, hold +0.041 ns, 17.00 mW, mutants 28 of 30 and 17 of 20
   * - ``signoff run signoff/sefton_erg.toml --record`` at ``a42763f``
     - SIGNOFF FAIL on clocks alone: port skew 0.906 ns at slow and 0.646 ns typical against 0.5 ns, at the last
       register of a scan chain
   * - ``signoff run signoff/sefton_erg.toml --record`` at ``a3d6f71``
     - SIGNOFF PASS (30 checks), setup +0.214 ns, hold +0.109 ns, 105.2 mW, port skew 0.326 ns at slow, IR drop
       0.846% and 0.652%, coverage 99.3% and 99.2%, mutants 26 of 30 and 16 of 20
   * - ``.ci/run`` in a clean clone with an empty home at ``a3d6f71``
     - pass in 22 minutes 16 seconds, on a machine busy with the sign-off
   * - ``make handoff`` at ``316dbb8`` on the layouts of ``a3d6f71``, clean working tree
     - 19 files for the top and 17 for the partition, each in its manifest; the views check passed at both levels
   * - ``make checks`` with the power runs on the layouts of ``a3d6f71``
     - the scan flush of all twenty chains, the four-state check, memory BIST on the final netlists, the gating share
       (top 92.6%) and the cell counts (122,223) pass; flat timing (-0.14 ns setup, -0.04 ns hold), the flat skew
       (1.452 ns) and partial-load power (75.6%, 79.78 against 105.59 mW; idle 5.6%) fail

``make release`` was not run on these layouts.

Layout of the whole-correction mend
-----------------------------------

The mend ``82c18e8`` changes the top alone, and the partition keeps its layout of ``1187d5f``. The top was laid out
once more from its new netlist, and the layout had to bring back the flat skew and flat timing that the layout of
``0c59412`` met and that of ``a3d6f71`` missed (skew 1.452 ns at slow).

On the layout of ``a3d6f71`` the top's registers came 2.3 ns later on the extracted route than on the cells alone:
the tree builder balances on placement estimates, which left most of the thin metals' wire delay out, and the
registers spread from 3.80 to 4.56 ns at slow while the partitions' sinks lay at 3.46 to 3.69 ns. The global route's
estimate gave the registers' median within 0.01 ns of the extracted route there, so each idea below was first judged
at global route, in 40 s a trial, on the placement of the new netlist (the same for every row), and built to the end
only where it promised a skew under the limit. Five options of the tree builder (sink clusters of 4, clusters at
most 60 um across, buffers at most 150 um apart, a sharper slew aim, and only ``buf_4`` to ``buf_16``) each gave a
later or wider spread than its default (median 3.78 to 5.83 ns against 3.77 ns).

.. list-table::
   :header-rows: 1

   * - Clock nets kept to upper metals (early-register margin)
     - Result
   * - none (0.3 ns), global route only
     - top's registers at 3.50 to 4.23 ns (1st to 99th percentile), latest 4.79 ns
   * - TopMetal1 and TopMetal2, nets of 200 um or more (242), with the tree's double-spacing rule (0.3 ns)
     - first detailed route stopped with 1,388 shorts and spacing faults on TopMetal1, TopMetal2 and Metal5
   * - the same for nets of 400 um (131 nets) and of 800 um (59 nets)
     - first detailed route stopped with 507 and 118 faults, most of them between clock nets on TopMetal1
   * - TopMetal1 and TopMetal2, nets of 200 um, without the rule (0.3 ns)
     - first detailed route stopped with 725 faults
   * - TopMetal1 and TopMetal2, nets of 400 um, without the rule (0.3 ns; ``20e236d``)
     - first detailed route clean, extracted registers at 3.45 to 3.93 ns; the final stage's route left 55 faults,
       mostly shorts between clock nets on TopMetal2 along the south strip, where few tracks run between the
       supply straps
   * - Metal5, TopMetal1 and TopMetal2, nets of 400 um, without the rule (0.25 ns)
     - no route or antenna fault; final setup +0.151 ns, hold +0.100 ns; flat skew 0.654 ns at slow, 0.436 ns
       typical, 0.297 ns fast; flat timing +0.15 ns setup, +0.04 ns hold
   * - Metal5, TopMetal1 and TopMetal2, nets of 800 um, without the rule (0.25 ns; ``98e9311``, kept)
     - no route or antenna fault; final setup +0.199 ns, hold +0.058 ns; flat insertion 3.954 ns, skew 0.607 ns at
       slow, 0.429 ns typical, 0.311 ns fast; top legs 1.909 to 1.941 ns; flat timing +0.20 ns setup, +0.04 ns hold

The last two rows were built in checkouts of their own with the same files but for ``setup.tcl``, and the kept one's
build was taken into the main checkout, whose ``make top-gds`` then found every stage up to date. In the kept layout
the global-route stage delayed six partition clock-enable registers by 0.30 to 0.61 ns, the final stage took 18
buffers off late chains, and no port register needed a delay gate.

Sign-off and release of that layout
-----------------------------------

The runs were made in the main checkout with placement seed 1, the layout stages at 4 threads, with the partition's
layout of ``1187d5f`` and the top's of ``98e9311``.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``signoff run signoff/echo_partition.toml --record`` at ``20e236d``
     - SIGNOFF PASS (29 checks), setup +0.790 ns, hold +0.041 ns, 17.00 mW, IR drop 0.064% and 0.051%, coverage
       100% and 100%, mutants 28 of 30 and 17 of 20; the recorded figures came out as before
   * - ``make power-runs`` for each workload at ``98e9311`` (the top's runs at ``d3084d8``, which adds documents
       only)
     - full load 105.95 mW for the block, partial load 80.11 mW (75.6%), idle 5.49 mW (5.2% in standard cells);
       ``make power-table`` and ``make power-breakdown`` wrote their files from these runs
   * - ``make checks`` on the layouts of ``98e9311``
     - the scan flush of all twenty chains (top chains 1,015 to 1,020 flops), the four-state check, flat timing
       (+0.20 ns setup, +0.04 ns hold), the clock insertion check (skew 0.607 ns at slow), memory BIST on the final
       netlists, the gating share (top 92.6%) and the cell counts (123,007) pass; partial-load power (75.6%) fails
   * - ``signoff run signoff/sefton_erg.toml --record`` at ``d63ae4f``
     - SIGNOFF PASS (30 checks), setup +0.274 ns, hold +0.072 ns, 105.56 mW, port skew 0.272 ns at slow, IR drop
       0.854% and 0.661%, coverage 99.3% and 99.2%, mutants 26 of 30 and 16 of 20
   * - ``make handoff`` at ``d63ae4f``, clean working tree
     - 19 files for the top and 17 for the partition, each in its manifest; the views check passed at both levels
   * - ``scripts/repair_buffers`` on the stage DEF files and the full-load power run
     - 10,580 repair cells in the top's final layout, 6.791 mW (``runs/top_layout.rst``)
   * - ``make release``, started at ``fddee16`` (the top's run at ``aca0269``)
     - SIGNOFF PASS with the release bars for the partition (30 checks) and the top (31 checks); release 1.3
       (``runs/release.rst``); ``make ir-maps`` drew the drop maps from these runs
   * - ``.ci/run`` in a clean clone with an empty home at ``aca0269``
     - pass in 27 minutes, beside the release run
   * - the kit's extra decks and density by hand (``runs/timing_and_grid.rst``)
     - partition clean but for density; on the top the front-end and well decks clean, the back-end deck's markers
       all inside the kit's SRAMs, one extra deck of six clean and five lost to the out-of-memory killer
