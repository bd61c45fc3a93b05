First synthesis and the choice of TARGETS
=========================================

The first synthesis ran on the integrated RTL at commit ``324fede`` with the flow's synthesis script at the slow
corner (1.08 V, 125 C), its technology LEF for wire estimates, and clock gating on. The partition was also
synthesized at ``TARGETS`` 2 and 4, and the top's units one by one, without timing, to count cells.

.. list-table::
   :header-rows: 1

   * - Design
     - Cells
     - Registers
     - Note
   * - ``echo_partition``, ``TARGETS`` = 3
     - 30,179
     - 3,652
     - timed at 8.695 ns, 434 clock gates, estimate of worst slack -1.06 ns before placement
   * - ``echo_partition``, ``TARGETS`` = 2
     - 23,983
     - 2,816
     - area only
   * - ``echo_partition``, ``TARGETS`` = 4
     - 44,200
     - 4,394
     - area only
   * - top units (front end, derotator, tracking loop, code writer, packet decoder, combiner, test logic)
     - 42,100
     - 5,470
     - area only, unit by unit: combiner 13,257, tracking loop 10,583, derotator 8,661, packet decoder 4,961

One target (``echo_target`` alone) came to 9,296 cells without timing: gain rotation 3,664, code prefetch 2,688,
Doppler NCO with its two sine lookups 1,798, interpolation 876. The plan had 4,300 a target and 4,100 shared.

Decision
--------

The rule is to set ``TARGETS`` within 2 to 4 so that the whole block comes nearest 81,000 cells. Every value
leaves it above, and 2 comes nearest (about 138,000), so ``TARGETS`` is 2 and the block regenerates eight
targets. The top alone is above its sign-off size bar (1.5 times the planned 26,000 cells, so 39,000), which makes
the top's area the next piece of work: the combiner and the derotator are the largest units.

Not checked here: timing of these netlists beyond synthesis's own estimate, and any placement.
