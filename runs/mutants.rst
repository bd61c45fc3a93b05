Mutants: SRAM models in the bench
=================================

Both levels caught 24 of the 30 mutants drawn over all modules, against 26. For each of the twelve survivors
the mutated design gave the same traces as the unmutated one on every port in all twelve bench runs, so no
test at the pins could see them. Their differences stayed inside the SRAMs, or changed only power.

The bench now simulates the three SRAM macros from its own models (``tb/erg_sram_models.sv``), which behave as
the kit's, and can hold one bit stuck and count accesses. Every run checks the memory table: each commit
writes every code word once to the master store and to each code copy, the master store gets one replica read
every 64 chips and at most 4 reads before the lock event, and each active target reads one code word every 64
chips plus two per step. The bist run gives each of the eleven SRAMs a stuck bit in turn and expects BIST to
flag that SRAM and no other. ``+no_sram_checks`` turns the checks off, and a run without the models fails.

.. list-table::
   :header-rows: 1

   * - Level
     - All modules, before
     - All modules, after
     - Control logic, before
     - Control logic, after
   * - ``echo_partition``
     - 24 of 30
     - 27 of 30
     - 14 of 20
     - 15 of 20
   * - ``sefton_erg``
     - 24 of 30
     - 26 of 30
     - 14 of 20
     - 14 of 20

The "after" figures come from the whole sign-off runs of ``1d51914`` (partition) and ``9ed0795`` (top).

Exact BIST count and a cut capture
----------------------------------

After the clock domains, the chip decision masks and the carrier phase copy went into the top, the top caught 26
of 30 over all modules and 13 of 20 in control logic, one short of its bar of 14. Two of the control survivors
had a behaviour that the documents state and the bench did not check:

* ``two_ops`` stuck at 1 in one frame table's March C- engine adds an operation to every word of the last
  element. The test still passes and ends in time, and the bench only counted that each SRAM had some BIST
  access. Every finished run in the bist run now expects exactly ten operations a word on every SRAM (5,120 on
  the 512-word memories, 2,560 on the frame tables). The netlist BIST bench expects the same count, where it
  used to accept more.
* ``acquiring`` stuck at 1 in the capture check leaves the period writer running when acquisition stops in
  capture, so the next capture begins with a part word. The carrier run now clears ``CONTROL.run`` after the
  first four capture buffer writes, checks that the state is idle and that no capture write follows, sets the
  bit again and replays the case, which must lock at the model's cycle and match it on every DAC cycle. Every
  locked run also checks that the capture buffer writes before the lock event are a whole number of periods of
  ``ceil(N / 32)`` words, because each write holds 32 decisions of one period.

The twelve runs take 6.3 s of simulation together (3.4 s before). The workload, partial and idle runs are
unchanged up to their steady state.

.. list-table::
   :header-rows: 1

   * - Level
     - All modules, before
     - All modules, after
     - Control logic, before
     - Control logic, after
   * - ``echo_partition``
     - not run
     - 28 of 30
     - not run
     - 14 of 20
   * - ``sefton_erg``
     - 26 of 30
     - 26 of 30
     - 13 of 20
     - 15 of 20

The "after" figures come from ``signoff run signoff/NAME.toml --only coverage,mutants`` on both levels. Line
coverage is 98.9% at the top and 99.0% in the partition, and branch coverage 99.0% and 99.6%.

Note that the read of ``STATE`` that follows the write clearing ``CONTROL.run`` can still show capture, and the
next read shows idle. The interface document says that clearing the bit returns the state to idle at once, so
the bench allows one extra read there.

Margin on the top's bar
-----------------------

At ``29d88e8`` the top catches exactly its bar over all modules, 26 of 30, and 15 of 20 in control logic. These
figures come from ``signoff run signoff/sefton_erg.toml -j 4 --only lock,design,bench,coverage,mutants``, whose
mutants step took 647 s. The mutant in which a target's ``doppler`` register is never reset was replaced as
proved in that run. When the machine is loaded its proof can run out of time, and the mutant then counts as a
survivor, so the top falls to 25 of 30.

No test was added, because none of these five mutants can change a pin. Two of the four survivors were
simulated beside the unmutated design in a local copy of the bench that prints the pins every cycle and writes
signal traces, and the other two were traced through the RTL. The copy and its traces are not committed.

* ``drain[1]`` stuck at 0 in the tracking domain gave the same DAC, status stream and ``cfg_tready`` in every
  cycle of all twelve runs. A trace of every run shows that no register of the tracking domain changes after
  the 16th cycle of a drain. The only exception is the derotator's two valid flags after the carrier run's cut
  capture, and the next start overwrites them before the first sample of pull-in. In these runs the last 15
  cycles of the 31-cycle drain are margin.
* The inverted test enable of a target gate changed only that target's position logic in the interpolator and
  the prefetch, while the target was muted (traced in the delay_steps run).
* ``fetch`` and ``echo_active`` never reset differ only after a core reset, and the reasons are in the table
  below.

The ``doppler`` register is loaded at every ``seq_apply``, on the clock edge before the target's Doppler NCO
first reads it, and a target becomes active only at a ``seq_apply``. No value held from before a core reset is
ever used, so that mutant is equivalent, as its proof shows when it finishes.

Its proof is a property check with 30 s of processor time, which took 19 s in the run above. ``make signoff`` at
``674c2e6`` proved it (26 of 30), while the top's release run on the same commit and three CI runs after it left
it undecided (25 of 30): alone and beside other runs, on four cores or all of them, and with the sign-off's
patience at 3, which lengthens wall-time limits only. The bar is therefore listed as a fault of the sign-off's
proof budget in the pending list (``release.rst``).

Sign-off version 1.6d gives each such proof about a minute. Its mutant check of the top
(``signoff run signoff/sefton_erg.toml --only mutants`` at ``1a1138f``, 253 s, with nothing else running) proved
the ``doppler`` mutant and one other equivalent and caught 26 of 30 over all modules and 15 of 20 in control
logic, with the survivors listed below. The CI run at ``5256c54``, made while a layout and sign-off run used
four other cores, left the same proof undecided (25 of 30, 267 s for the mutant check). The row was removed at
``baceae6`` and put back, with both runs, because the fault remains. ``make signoff`` and the top's release run
at ``034bdde`` proved the mutant again (26 of 30), and the CI run at ``9033515``, with nothing else running on the
machine, left it undecided (25 of 30), so load alone does not explain it. The top's mutant check alone at
``fb99024`` (282 s, beside two single-threaded DRC runs on a 15-core machine) left it undecided again (25 of 30).
Its logs show the two proofs that the check gave the mutant: an induction run stopped at its limit of 20 s of
processor time with no result, and a property-directed reachability run, limited to 30 s, whose log ends at 24 s
without a result.

The carrier restore's move into the targets (``b00cd6a``) adds the carrier address to the table address in the
same module, ``doppler_nco``, but leaves the ``doppler`` register and its load at ``seq_apply`` as they were. The
top's draw stayed the same 30 mutants. Its proof stayed undecided in three runs on the new RTL (25 of 30 each): the
mutant check of the working tree before the commit, ``make signoff`` at ``d9d978e`` and the mutant check alone
after it, with a partition flow or nothing else running. The survivors listed below are those of these runs too.
The partition's draw at ``d9d978e`` caught 28 of 30 and 15 of 20 in control logic.

Gate checks
-----------

Nine survivors of the runs above changed only when a clock gate opens or closes. The specification now states
each gate's condition and drain exactly (Clocks, "Partition clock"; Power plan, "Clock domains"), and two kinds of
check follow it.

* Assertions in ``clock_control``, ``echo_partition`` and ``partition_bus`` check in every bench run, at both
  levels, that every root gate, partition gate, target gate, code copy gate and frame table gate is open in
  exactly the cycles that its condition and drain give, with its test enable counted, and that a core reset
  closes it.
  They use ``$past`` windows and add no logic: the synthesized netlists of both levels are unchanged.
* The sign-off's mutant check simulates the design as Yosys writes it, without assertions, and a bench may not
  read inside the design. The SRAM models therefore count each memory's functional clock edges, which pass the
  gates of the tracking and writer domains and of each code copy and frame table. A run fails on an SRAM clock
  edge while the core reset is held. The idle run expects exactly 34 edges at the master store and 18 at each
  capture buffer after the core reset (the reset's three cycles of memory hold and each domain's drain), and no
  edge at a code copy, the master store or a capture buffer after the configuration.

Each check was seen to fail once. Applied by hand in a copy of the working tree and run with
``signoff run signoff/echo_partition.toml --only design,bench``, these mutants failed the bench:

.. list-table::
   :header-rows: 1

   * - Mutant, applied by hand
     - With the assertions
     - Without them, the testbench alone
   * - tracking domain's ``drain[1]`` held at 0
     - ``track_gate_open`` in all 12 runs
     - idle run: master store clocked 18 times after the reset, 34 expected
   * - ``domain_enable`` without reset
     - ``domain_gates_reset`` in ``reset_core`` and the bist run
     - the same two runs: master store clocked during a core reset
   * - a code copy gate held open (``bist_hold`` at 1 in ``code_want``)
     - ``code_gate_closed`` in all 12 runs
     - idle run: code copy of partition 0 clocked 19 times
   * - ``code_drain`` read with bit 0 inverted in the enable
     - not run
     - idle run: code copy of partition 0 clocked 19 times
   * - a target gate's test enable inverted
     - ``target_gate_closed`` in all 12 runs
     - not caught
   * - ``fetch_in`` at 1 in ``target_want``
     - ``target_gate_closed`` in all 12 runs
     - not caught
   * - ``code_enable`` without reset
     - ``gates_reset`` in ``reset_core`` and the bist run, again at ``7189e9e`` with the check restored (see
       below)
     - not caught by ``reset_core`` and the bist run, the only runs tried
   * - ``root_drain[1]`` held at 1
     - ``root_gate_closed`` in 5 runs
     - not caught
   * - the code copy's drain loaded with 2 in place of 3
     - ``code_gate_open`` in all 12 runs
     - not caught
   * - the clock request held 13 cycles after a strobe in place of 14
     - ``clock_request_held`` in 10 runs
     - not run

The mutant checks of both levels were run at ``62dd685`` with
``signoff run signoff/NAME.toml -j 4 --only lock,design,bench,coverage,mutants``, nothing else running on the
machine. The figures before come from the same command at ``1400af8``, which has the assertions but not the
testbench checks. Over all modules they equal those of ``make signoff`` at ``d9d978e``.

.. list-table::
   :header-rows: 1

   * - Level
     - All modules, before
     - All modules, after
     - Control logic, before
     - Control logic, after
   * - ``echo_partition``
     - 28 of 30
     - 28 of 30
     - 15 of 20
     - 17 of 20
   * - ``sefton_erg``
     - 25 of 30
     - 26 of 30
     - 15 of 20
     - 16 of 20

The top now reaches its bar of 26 with the ``doppler`` mutant's proof undecided, as it was in this run. The top's
survivor ``drain[1]`` of the tracking domain and ``domain_enable`` without reset are caught, and so are the
partition's ``code_drain[0]`` inverted and the term of ``code_want`` stuck at 1. The check of ``1400af8`` set the
partition's ``code_enable`` without reset aside, since it shows only while a clock gate's test pin is high. The
mutant check at ``62dd685`` took 257 s for the partition and 634 s for the top.

The first ``make signoff`` of the release failed gate-level runs at both levels on these assertions, which the
gate-level runs keep wherever a level above or below stays RTL. From random starts the core reset can begin low, so
no edge resets the registers, and the checks of the reset failed at the first clock edge (``83bdc66``). The top's
reset checks now judge a reset from its second cycle and only once it has fallen from high. The partition's checks
at the release of its reset (``gates_reset`` and ``target_gate_reset``) were taken out at ``04ed49c``, because its
clock stops during a reset and no sampled history can tell a reset that acted from one that did not, and from then
``code_enable`` without reset was caught by no check.

Both checks are back at ``7189e9e``, clocked on both edges of the partition's ``rst_n``. A check starts where
``rst_n`` falls from high and is judged at the release that follows, so a release from a start with the reset low
is not judged. In a small bench outside the project, run in Verilator and in the simulator, the form of
``83bdc66`` failed at such a release with an enable register at 1, and the restored form did not. Both failed at a
release after a fall from high when the reset did not clear the register. That bench was not kept.

The mutant was applied by hand to a copy of the tree at ``7189e9e``, with ``code_enable <= 1'b0;`` removed from
the reset branch of the enable registers, and run with ``signoff run signoff/echo_partition.toml --only
design,bench -j 2``. Two of the 12 runs failed, both on the restored check, and the other 10 passed (39 s):

.. list-table::
   :header-rows: 1

   * - Run
     - Message
   * - ``test=reset_core``
     - ``[72918000] %Error: echo_partition.sv:629: Assertion failed in sefton_erg_tb.dut.u_part2.gates_reset:
       'assert' failed.``
   * - ``test=bist +core_reset_at=1000``
     - ``[31877000] %Error: echo_partition.sv:629: Assertion failed in sefton_erg_tb.dut.u_part0.gates_reset:
       'assert' failed.``

In the other runs no reset falls while a code copy gate is open, and the first judged release finds the register
at its start value of 0. The same two runs of that build pass with assertions switched off
(``+verilator+noassert``), so the testbench alone does not catch the mutant, and the sign-off's mutant check,
which runs without assertions, still sets it aside. In the simulator, four-state, ``reset_core`` of the mutant
fails the same check at 209.98 ns in all four partitions, whose ``code_enable`` is still unknown at the first
judged release, and at 72,917.57 ns in partitions 2 and 3. Unmutated, ``reset_core`` and the bist run pass there.

The unmutated RTL of ``7189e9e`` passes these runs, each with its own output folder:

.. list-table::
   :header-rows: 1

   * - Command
     - Result
     - Time
   * - ``signoff run signoff/echo_partition.toml --only lock,design,bench,coverage -j 2``
     - lock, design, bench (15 of 15) and coverage pass
     - 80 s
   * - ``signoff run signoff/sefton_erg.toml --only lock,design,bench,coverage -j 2``
     - lock, design, bench (17 of 17) and coverage pass
     - 81 s
   * - ``signoff run signoff/echo_partition.toml --only gatesim -j 2``
     - 24 of 24 pass
     - 306 s
   * - ``signoff run signoff/sefton_erg.toml --only gatesim -j 2``
     - 24 of 24 pass
     - 319 s

The gate-level runs read the synthesized netlists and routed layouts of release 1.2 (built at ``04ed49c``, whose
RTL differs from ``7189e9e`` only in these assertions), from three random starts and from all ones. The top's
runs keep the partition as RTL, so the restored checks ran in all 24 of them. The two bench pairs ran side by side,
and so did the two gate-level runs. The partition synthesized at ``7189e9e`` with the project's synthesis script
gives a netlist byte for byte equal to that of release 1.2, so the restored checks add no logic.

Survivors that no test at the pins can reach
--------------------------------------------

These are the survivors of the mutant checks at ``62dd685``. Most were traced through the RTL, and for those only
power or nothing changes at the pins. The rows that say so were not traced. All are weaknesses of the bench, not
fixed by it. The gate survivors among them are caught by the RTL's assertions, which the mutant check leaves out,
and clock no SRAM, so the testbench cannot see them.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no output changes
   * - top: ``u_part2.fetch`` never reset
     - The first partition clock edge after reset clears it, and every register that reads it sits behind a gate
       whose enable is reset and decided a cycle ahead.
   * - top: a target's ``echo_active`` never reset
     - It only selects the target's echo registers into the sum, which reset to zero, and the target's first
       clock edge reloads it.
   * - top: a target gate's test enable inverted
     - The gate stays open, so only power changes. A muted target's registers reload the same values and its
       echo is masked. ``target_gate_closed`` catches it.
   * - top: a target's ``doppler`` never reset (replaced as proved when its proof finishes)
     - It is loaded at every ``seq_apply`` before the Doppler NCO reads it, and a target becomes active only at
       a ``seq_apply``.
   * - top: ``middle_seen`` inverted in the chip decision's enable
     - It can only leave ``middle_seen`` set while the decision is stopped with every other register at zero.
       The next pull-in starts with the NCO at phase 0, so its first chip has a middle sample, which restarts
       the sum in both designs.
   * - top: ``capture`` of partition 3's read data cell stuck at 1
     - ``reg_rdata`` then follows the core between reads. The top takes ``reg_rdata`` only with ``reg_rvalid``,
       which still comes from its own cell, so no read at the pins changes.
   * - top: ``fetch_in`` stuck at 1 in a partition's ``target_want``
     - The target's clock runs more, so only power changes. ``target_gate_closed`` catches it.
   * - top: a prefetch's ``loaded`` never reset
     - The spare pair is cleared at every ``seq_fetch`` and the current pair is loaded from it at ``seq_apply``,
       so no target uses a stale flag.
   * - partition: ``root_drain[1]`` stuck at 1
     - It keeps the partition's root gate open longer, so only power changes. ``root_gate_closed`` catches it.
   * - partition: ``granted_late`` dropped from a prefetch ``busy``
     - The drain that starts with ``granted`` already keeps the target's gate open through that cycle.
   * - partition: a prefetch's ``request`` never reset
     - Not traced. It can only differ after a reset that meets a pending request, which the reset_core run
       makes only by chance.
   * - partition: ``test_mode`` stuck at 0 in ``memory_hold``
     - It shows only in scan mode, which no functional run enters.
   * - partition: ``table_data`` loaded on every register write
     - ``table_data`` is used only while a posted entry waits, for at most ``TARGETS`` cycles, and register
       accesses are at least 8 cycles apart.
