Fall of the position just after a wrap
======================================

The partition has no code length register and takes ``N`` from the advanced positions, as the chip before a period
start plus one. A loop correction that lowers ``sigma`` by more than ``sigma / 48`` moves the position of the first
sample of its cycle back (specification, "Chip NCO and chip position"). Just after a wrap that fall stays in chip 0,
and the period monitor took it as a period start after chip 0. ``N`` became 1, with ``last_word`` 0, until the next
wrap, and the prefetch assertion fired. The interface's code broadcast and the specification's frame steps both
named such a fall a period start, while the top's frame stepper counted only wraps.

Mend
----

``8783b3d`` takes a fall into chip 0 as a period start only where the chip before it is 255 or more. ``N`` is at
least 256, and a fall without a wrap is less than 48 chips. The model's frame stepper now counts only a wrap from
chip ``N - 1`` into chip 0, as the top does, and reads ``CHIP_STEP`` at each loop update, and every earlier case
regenerates unchanged. The specification states the fall and the rule under "Chip NCO and chip position", its frame
steps name the wrap by its chips, and the interface's code broadcast cites the rule.

Test
----

The short_code run has a third phase on the case ``step_fall``: N = 320 at ``CHIP_STEP`` 0x7E3000 (two samples a
chip), the radar 20 ppm fast, ``PULLIN_DUMPS`` 2, eight targets and two frame steps of two periods each, locked from
line 1887. The generator takes the first correction that takes effect in the cycle after a locked wrap of the
advanced positions with every target active, and the host lowers ``CHIP_STEP`` by 200,000 for that update, raises it
by as much for the next and restores it. That is dump 9 in line 2838: ``sigma`` falls from 0x7E2F02 to 0x7B25A4
(1.15 times ``sigma / 48``), and ``trk_pos0`` goes from the wrap's ``trk_pos1`` of 0x0000BA back to 0x000093. The
generator refuses to write the case unless exactly one such fall occurs while locked, within chip 0 just after a
wrap. Each write goes out 64 cycles after the effect of the update before the one it is meant for (``writes.hex``),
so a write that takes up to 170 cycles to land still reaches that update alone.

Every DAC cycle of the case is compared with the model. The echoes must therefore go on from the positions after the
fall with N = 320, and the frame steps must keep their count. With the old rule the model applies step 0 in line
3166, a period early, instead of in line 3486, and differs from the committed stream in 2,510 lines. ``STATE``,
``PROMPT``, ``PART_STATUS`` of every partition and ``PERIODS`` are read from line 3699, once the two dumps after the
fall, whose ``|P_I|`` drops below ``LOCK_THRESHOLD``, have passed.

.. list-table::
   :header-rows: 1

   * - ``signoff run signoff/echo_partition.toml --only lock,design,bench``
     - Result
   * - at ``3f3b723`` with the model, case and bench commits on top
     - bench 14 of 15 items, the short_code run fails near line 2847: ``%Error: code_prefetch.sv:287: Assertion
       failed in sefton_erg_tb.dut.u_part0.g_target[0].u_target.u_prefetch``
   * - the same run replayed with the simulator's assertions off and ``+mismatch_limit=20``
     - ``DAC mismatch in case line 2862: expected 1fd747041108346 (i0 -163 q0 1796 i1 1090 q1 838 valid 1), seen
       11327a4e2137a7d (i0 1225 q0 -1458 i1 2125 q1 -1411 valid 1)``, line 2862 being the fall's cycle at the DAC,
       and every echo zero in lines 2863 to 2881
   * - at ``ec95364`` with the same commits
     - bench 15 of 15 items; step_fall compares 5,700 DAC cycles and reads ``PERIODS 12, 6 at the lock event``.
       The twelve runs take 20.4 s of simulation at RTL.

What the test leaves open:

- The fall comes from host writes of ``CHIP_STEP`` around one loop update, not from the loop's own proportional term.
  In 800 random model runs of 6,000 cycles with ``LOOP_GAINS[3:0]`` at 2 or 3 and amplitudes of 1,500 to 2,000,
  none put such a fall just after a locked wrap.
- One fall is covered, 0.36 chip into chip 0. A fall larger than the wrap's first position, which moves the position
  back into chip ``N - 1``, is not: the position then wraps twice, and the second wrap is a period start under the
  rule as written.
- ``N`` shows at no port. The test sees it through the echoes of the eight targets over the following periods and
  through the prefetch assertion.
- The bench runs the partition in its one configuration, ``TARGETS`` = 2, since a bench may not override parameters.
