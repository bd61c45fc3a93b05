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

Survivors that no test at the pins can reach
--------------------------------------------

These survivors of the trial runs were traced through the RTL, and for each only power or nothing changes. They
are listed here as weaknesses of the bench, not fixed by it.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no output changes
   * - partition: ``u_sequencer.slot_returning`` never reset
     - It only holds the frame table's clock gate open for a cycle.
   * - partition: ``root_drain[1]`` stuck at 1
     - It keeps the partition's root gate open longer; the registers behind it hold or shift in zeros while idle.
   * - partition: ``granted_late`` dropped from a prefetch ``busy``
     - The drain that starts with ``granted`` already keeps the target's gate open through that cycle, so the
       gate's enable is the same in every cycle; the prover did not finish.
   * - top: ``u_part2.fetch`` never reset
     - The first partition clock edge after reset clears it, and every register that reads it sits behind a gate
       whose enable is reset and decided a cycle ahead.
   * - top: a target's ``echo_active`` never reset
     - It only selects the target's echo registers into the sum, which reset to zero, and the target's first
       clock edge reloads it.
   * - top: a clock gate's test enable inverted
     - The gate stays open; a muted target's registers reload the same values and its echo is masked.
   * - top: a target's ``doppler`` never reset
     - A target becomes active only at a ``seq_apply`` with its clock running, which loads the Doppler step
       from the shadow entry first.
