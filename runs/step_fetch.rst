Late step fetch and the check result, and their layout
======================================================

Two faults of the top were found from the interface and the specification, beside the partition's fall of the
position just after a wrap (``runs/position_fall.rst``). All three mends were laid out together at both levels.

Step fetched late in a period
-----------------------------

The frame stepper sent ``seq_fetch`` in any cycle of a period from its fetch point on, once the next period start
would advance the step. The once-a-period flag was set only when a fetch went out. A ``STEP_PERIODS`` lowered after
the fetch point made the step due later in the same period, and the fetch then went out as late as 3 cycles before
the period start that applied it. The partitions took frame table entries and code words that they had never read,
and their assertion that every applied step was fetched first fired. A later timing gave an apply 17 cycles after
its fetch, one period ahead of the documented schedule, and every later apply stayed a period early.

``604824d`` sets the flag in the first cycle of a period at its fetch point, whether or not a fetch is due, and only
that cycle can fetch. A step that falls due later waits for the next period's fetch point and advances at the end
of the next period. The specification ("Frame steps") now states that for a lowered ``STEP_PERIODS`` as well as
for a lock that began after the fetch point.

STATE[11] one cycle ahead of the state
--------------------------------------

The track loop registered the check result on the edge that changed the acquisition state, but ``STATE`` reads the
state one cycle later. At the end of a passing check after a failing one, ``STATE`` read ``0x204`` for one cycle
(check state with the result already cleared) between ``0xA04`` and ``0x205``. ``ec95364`` passes the result through
one more register, so both fields change in the same cycle.

Tests
-----

Both tests are written from the interface and the specification, and the model was given the fetch rule first
(``7ac138f``), after which every earlier case regenerates unchanged.

The delay_steps run has a further phase (``tb/erg_tb_period_cut.svh``) on the case ``period_cut``: N = 300 at 110
Mchip/s, eight targets and four steps of different entries, locked with ``FRAME_STEPS`` 4 and ``STEP_PERIODS`` 2.
In a period that follows an apply the host writes ``FRAME_STEPS`` 3 and ``STEP_PERIODS`` 1, the latter taken 13
cycles before the period start at the partition pins, restores both after the next apply, and later writes
``FRAME_STEPS`` 1 and ``STEP_PERIODS`` 0, taken 25 cycles before another period start. The generator refuses the
case unless landing each write 12 lines earlier or later gives the same DAC lines. The bench cannot see
``seq_fetch``, so each frame table read that its SRAM models count stands in for one. Each read must come in a
period where the model sends ``seq_fetch``, no earlier than that fetch at the partition pins and at least 64 cycles
before the period start that applies it, every fetch of the model must bring reads in all four partitions, and the
DAC is compared with the model over the whole case.

The carrier run has a further phase (``tb/erg_tb_check_state.svh``) on the case ``run_clear``, in which every check
fails with 60 mismatches. Raising ``CHECK_THRESHOLD`` to 60 after check 0 makes check 1 pass, so ``STATE`` must go
from ``0xA04`` to ``0x205``. Clearing ``CONTROL.run`` in the commit that follows and playing the case again makes
its check 0 fail after a passing check, so ``STATE`` must go from ``0x204`` to ``0xA03``. ``STATE`` is read every 3
host cycles around each end, then in further rounds once between the last read of the old value and the first of
the new one, until those two reads lie in adjacent half cycles. Any other value, or the old value after the new
one, fails the run.

.. list-table::
   :header-rows: 1

   * - ``signoff run signoff/sefton_erg.toml --only lock,design,bench``
     - Result
   * - at ``3f3b723`` with the model, case and bench commits on top
     - bench 15 of 17 items: ``delay_steps``: ``frame table of partition 0 read in line 3066, 2 cycles before the
       period start in line 3068 at the partition pins, so that seq_apply follows its seq_fetch by fewer than 64
       cycles``; ``carrier``: ``STATE reads 00000204 at offset 7.5 from the end of a failing check then a passing
       one, expected 00000a04 before the end and 00000205 after it``
   * - on the mends with the same commits
     - bench 17 of 17 items: ``frame table reads for each of 7 seq_fetch, every one at least 64 cycles before its
       period start``; ``STATE goes from 00000a04 to 00000205 between the reads at offsets 7.5 and 8.0`` and
       ``from 00000204 to 00000a03`` in the other order

On ``3f3b723`` each run stops at its first failure. Local copies, not committed, showed the other cases: the second
timing alone reads the frame table 12 cycles before the period start in line 4323, and with the reads not judged
gives a DAC mismatch in case line 4342; with the reads not judged, the first timing stops at the partition's own
assertion (``echo_target.sv``); and the passing-then-failing order alone reads ``0xA04`` at offset 7.5. The two
phases add about 14,000 cycles to the carrier run, and the bench's simulation time rose from 19.0 to 22.5 s with
the ``step_fall`` phase included.

What these tests leave open:

- The fault is reached only because the host's writes land where they do. The model's expected stream does not
  depend on that timing, but if the packet decoder's path moved by about 10 cycles, the first cut could pass on
  the old RTL without reaching the fault.
- Applies are seen through the DAC alone. After ``FRAME_STEPS`` 1 every step applies step 0 again with the same
  entries, so those applies are invisible there, though the 64-cycle check on the reads still covers their
  fetches.
- The cycle-by-cycle reading of ``STATE`` holds only if moving a read by half a cycle moves the sampled cycle by at
  most one. ``MISMATCHES`` is checked once after each passing check, not in every cycle, and the passing-then-
  failing order uses a stop in commit and a replay without a reset; a check after a loss of lock is not covered.

Layout and sign-off
-------------------

Both levels were laid out once, from an empty ``build/`` with placement seed 1 and the layout stages at 4 threads,
from the files of ``ec95364``: the partition because its period monitor changed, and the top from its new netlist
and the partition's new views. The flow is the committed one, with no ECO, and the layout scripts did not change.
No ECO script or patch exists for these mends.

.. list-table::
   :header-rows: 1

   * - Stage
     - Partition setup / hold (ns)
     - Top setup / hold (ns)
   * - place
     - +0.165 / -0.721
     - -0.468 / -0.292
   * - clock
     - +0.246 / +0.100
     - +0.605 / +0.100
   * - global route
     - +0.382 / +0.100
     - +0.066 / +0.101
   * - detailed route
     - +0.267 / +0.047
     - -0.733 / +0.060
   * - final (top)
     -
     - +0.142 / +0.100

The top's final stage repaired setup on the extracted route and routed again with no violation and no antenna
fault. The router reported 16 faults that it does not count. A design-rule check of the final database lists them
as shorts between the TopMetal2 edge buses of ``VDD`` and ``VSS`` and the routing blockages along them, which
overlap the buses by 2 nm over their length. The blockages are no layout shapes, and the sign-off's DRC of the
merged GDS is clean. No register was clocked more than 0.25 ns before the median at global
route, so the global-route stage added no delay cell, where the layout of ``98e9311`` had delayed six.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``signoff run signoff/echo_partition.toml --record`` at ``629e91e``
     - SIGNOFF PASS (29 checks), setup +0.617 ns, hold +0.063 ns, 16.51 mW, IR drop 0.063% and 0.051%, coverage
       100% and 100%, mutants 28 of 30 and 17 of 20
   * - ``signoff run signoff/sefton_erg.toml --record`` at ``629e91e``
     - SIGNOFF PASS (30 checks), setup +0.210 ns, hold +0.109 ns, 103.78 mW, port skew 0.307 ns at slow, IR drop
       0.849% and 0.656%, coverage 99.3% and 99.3%, mutants 26 of 30 and 16 of 20
   * - ``make power-runs`` for each workload at ``629e91e``
     - full load 104.17 mW for the block, partial load 79.17 mW (76.0%), idle 5.71 mW (5.5% in standard cells);
       ``make power-table`` and ``make power-breakdown`` wrote their files from these runs
   * - ``make checks`` on these layouts
     - the scan flush of all twenty chains (top chains 1,017 to 1,018 flops), the four-state check, flat timing
       (+0.14 ns setup, +0.05 ns hold), the clock insertion check (insertion 3.763 ns, skew 0.620 ns at slow),
       memory BIST on the final netlists, the gating share (top 92.6%) and the cell counts (124,266) pass;
       partial-load power (76.0%) fails, as the pending list says
   * - ``make handoff`` at ``0363870``, clean working tree
     - 19 files for the top and 17 for the partition, each in its manifest; the views check passed at both levels
   * - ``scripts/repair_buffers`` on the stage DEF files and the full-load power run
     - 10,276 repair cells in the top's final layout, 6.903 mW (``runs/top_layout.rst``)
   * - ``make release`` at ``ddabb90``, with the bench of all three mends
     - SIGNOFF PASS with the release bars for the partition (30 checks) and the top (31 checks); release 1.4
       (``runs/release.rst``); ``make ir-maps`` drew the drop maps from these runs
   * - ``.ci/run`` in a clean clone with an empty home at ``ddabb90``
     - pass in 34 minutes, beside the release run
   * - the kit's extra decks and density by hand on the partition (``runs/timing_and_grid.rst``)
     - all 862 main and extra rules clean; density under the minimum, in the same 32 places as before

Against the layouts of release 1.3, every target that those met is still met. Flat timing and skew moved within
their limits: flat setup from +0.20 to +0.14 ns, flat hold from +0.04 to +0.05 ns, and the flat skew at slow from
0.607 to 0.620 ns against 0.7 ns, while the insertion delay fell from 3.954 to 3.763 ns. The partition's setup slack
fell from +0.790 to +0.617 ns and the top's from +0.274 to +0.210 ns, and both hold slacks rose. Partial-load power
is 76.0% against 75.6%, and stays open.

The kit's extra DRC decks and density were run by hand on these layouts (``runs/timing_and_grid.rst``). The
partition is clean on all 862 rules. On the top five of the six extra decks ended, clean but for markers that the
black boxes make at the partitions' edges, and the latch-up deck did not end.
