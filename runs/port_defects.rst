Defects found at the ports
==========================

Tests written from the interface and the specification found eight RTL defects in release 1.2, and a ninth of the
same kind as the second (a core reset clearing registers that the TAP reads) was found while mending it. Each is
mended at its cause and has a test in the testbench that fails without its mend. Both levels were laid out again
from the mended RTL with the release's scripts, apart from one antenna repair in the top's final stage. The bench
keeps its twelve runs, and each test is a further phase of one of them.

The failures below were seen with only that mend reverted (``git revert`` of the commit named, then ``signoff run
--only design,bench`` of the top), at ``f00dd28`` and, for the BIST status, at ``1187d5f``.

.. list-table::
   :header-rows: 1

   * - Defect
     - Mend
     - Run and test
     - Failure with the mend reverted
   * - A second access to one partition, issued in the cycle in which the first one's clock request ends, was
       lost (write) or hung the decoder (read), because the bus issued on ``part_clock_ready`` alone
     - ``a6d1a58``: an access is issued only while its partition's clock request is also set
     - ``host_errors``: 112 pairs of accesses, to one partition and to two, 12 to 27 core cycles apart, idle with
       ``CONTROL.run`` 0 and while locked
     - pair 60 (partition 0 twice, 19 core cycles apart): the read after the write is not answered within 400
       host cycles
   * - A core reset alone cleared ``cfg_tready`` and the status pins asynchronously, so a host that samples the
       pins after a path delay and the block disagreed about the last word
     - ``855a148``: each side of the stream FIFOs is cleared by the other domain's reset only at an edge of its
       own clock, through a synchronizer, with a handshake that holds each side until the other has cleared
     - ``reset_core``: a host model that samples the pins 5 ns after each edge, and ``core_rst_n`` falling 3 ns
       before the handover of a header, a last word and a status packet's last word
     - the host hands over header ``01000004`` while ``cfg_tready`` is low at the edge
   * - A host reset alone cleared the partition bus's strobes, the clock requests and the top register write
       gate's enable in mid core cycle
     - ``855a148``: the partition bus and the parser stay on the core reset, and take the host reset at a core
       clock edge through its synchronizer
     - ``reset_host``: ``host_rst_n`` falling at four points in each of two core cycles around the strobe of a
       top register write and of a partition write, then the value read back
     - ``CAR_STEP`` reads ``00000000`` after a host reset 0.1 into cycle 3 of its write, where ``35088000`` is due
   * - A core reset cleared the BIST fail bits asynchronously while the TAP could still capture them with the
       done bit set, so a failing run could read as a pass
     - ``cbc8b88``: the TAP copies the fail bits into ``tck`` as its synchronized done rises and shows the copy
       only while done has stayed high since
     - ``bist``: three failing runs, each followed by ``core_rst_n`` falling a fraction of a ``tck`` period before
       an MBIST_STATUS capture
     - MBIST_STATUS captures ``800`` (done, no fail bit) where ``840`` or ``000`` is due
   * - Locked with a one-chip last code word near the top chip rate, the master replica read a whole word of
       wrong chips when sample 0 stepped from word 63 straight into word 0
     - ``9771e49``: an advance into word 0 takes the word 0 register
     - ``short_code``: a second case, ``wrap_skip`` (``CODE_LEN`` 4097, ``CHIP_STEP`` 0x810000, radar 15 ppm
       fast, eight targets), compared with the model
     - DAC mismatch at case line 20879
   * - ``FRAME_STEPS`` changed between a ``seq_fetch`` and its ``seq_apply`` split the partitions' step from the
       top's count
     - ``775bb68``: the apply takes the step that its fetch named, and the count goes on from it
     - ``delay_steps``: a second case, ``frame_cut``, which raises ``FRAME_STEPS`` after a fetch and cuts it
       after another, compared with the model
     - DAC mismatch at case line 6141 (step 3's entries where step 1's are due)
   * - PART_STATUS's code-valid bit dropped and came back outside commit and lock, because the period monitor
       compared positions from two bursts of the partition clock
     - ``10f3293``: positions of two cycles are compared only from ``code_first`` until the positions stop,
       while the partition clock runs every cycle
     - ``workload``: after the steady state, PART_STATUS of the four partitions read near period starts outside
       lock, with partition clocks started by each read
     - PART_STATUS of partition 3 reads 0 outside lock, where 1 is due
   * - The echo target's spare-pair assertion fired on a legal re-enable a few cycles before a ``seq_apply``
     - ``2ec7549``: the assertion covers a target whose enable, lock and valid code held over the 64 cycles by
       which ``seq_fetch`` leads; the logic is unchanged
     - ``fast_chip``: ``TARGET_ENABLE`` written 0 before a fetch and back to all ones a few cycles before the
       apply, swept over several steps
     - assertion in ``echo_target`` fails (partition 1, target 1)
   * - The target gate's open check fired after a reset that stopped the partition clock during a code read,
       because its condition read two cycles beyond the window that the root gate was checked over
     - ``23638ad``: the check needs the root gate open over all 18 cycles that it reads; the logic is
       unchanged
     - ``reset_core``: a core reset in the cycle after a code copy read while locked, then register reads
     - ``target_gate_open`` fails in partition 0, target 0

Layout and sign-off
-------------------

Both levels were laid out again with 4 threads and placement seed 1. The runs were made in one checkout, in this
order:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``make signoff SIGNOFF_ARGS=--record`` at ``1187d5f`` from an empty ``build/``
     - both levels built to GDS (synthesis 18,748 and 21,727 cells); the partition's sign-off failed gatesim
       alone, 24 of 24 runs, each from one random start (``sts_tvalid high in reset``); the run was stopped
   * - bench fix, ``380cd47`` and ``bd15b3d``
     - the host reset's synchronizer can start low in a random start and never fall, so the simulated registers
       behind it, which reset on a falling edge, kept random values. The bench now pulses the host reset once
       after its synchronizer has released, as it already did the core reset, and the status monitor judges the
       pins only after such a fall. The 12 runs passed from all ones and from three random starts in RTL
   * - ``make signoff SIGNOFF_ARGS=--record`` at ``bd15b3d`` on the same layouts (the bench is no input of the
       layout)
     - partition SIGNOFF PASS (29 checks); the top failed antenna alone: ``scan_in[7]`` reached a ratio of 1,839
       against 200 on TopMetal1 at ``rebuffer865/A``, which the router's antenna repair could not mend; the run
       was stopped
   * - antenna repair in the top's final stage, ``0c59412``
     - a diode beside that gate and a new route: no antenna violation, setup +0.143 ns and hold +0.013 ns on the
       flow's extraction, no routing violation
   * - ``signoff run signoff/sefton_erg.toml --record``, ``make checks`` and the power runs on those layouts
     - top SIGNOFF PASS (30 checks); every own check passes but partial-load power (below)

.. list-table:: Before and after, at the slow corner for setup and the fast corner for hold
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Now
   * - Partition setup, hold (ns)
     - +0.815, +0.039
     - +0.790, +0.041
   * - Top setup, hold (ns)
     - +0.295, +0.111
     - +0.439, +0.110
   * - Flat setup, hold (ns)
     - +0.17, +0.03
     - +0.14, +0.04
   * - Insertion delay and skew at slow (ns)
     - 3.999, 0.679
     - 3.750, 0.523
   * - Synthesized cells, partition and top
     - 18,757 and 21,640
     - 18,746 and 21,720
   * - Placed cells in the block
     - 124,976
     - 121,915
   * - Full-load power (mW), partition and top
     - 16.73, 103.38
     - 17.00, 104.66
   * - Static drop at the top, VDD and VSS
     - 0.845%, 0.646%
     - 0.860%, 0.665%
   * - Coverage, lines and branches, partition and top
     - 99.0% and 99.6%, 98.8% and 99.0%
     - 100% and 100%, 99.3% and 99.2%
   * - Mutants, partition and top
     - 28 and 17, 26 and 16
     - 28 and 17, 26 and 16
   * - Partial and idle power against full load
     - 75.8%, 5.0%
     - 75.4%, 5.3%

The sign-off's figures are those of ``runs/signoff.csv``; the flat figures, insertion, skew and cell counts come from
``make checks``. The design's bench run is longer, since the tests were added as phases (29,909 cycles of the
workload run against 16,368), but the steady state over which power is taken is the same 54.8 us.

Not run on these layouts: ``make handoff``, ``make release``, the kit's extra decks and density by hand (last run on
release 1.2's GDS files), the stricter antenna deck, the count of layout repair buffers, and the power table,
power breakdown and drop maps (``make power-table``, ``make power-breakdown``, ``make ir-maps``), which still give
release 1.2's runs.

What the tests leave open
-------------------------

Each test fails without its mend, but some reach the defect only through timing that the bench cannot see at the
ports, and some mends leave a case that no run reaches:

- The PART_STATUS test times its reads from measured constants (the first chip 0 at the partition pins 1,422
  cycles after the case's first line, and about 10 cycles from a read to the partition clock), swept over plus
  and minus 5 cycles. If the decoder's timing moves by more than that, the test passes without reaching the
  defect. The mend relies on the top running the partition clock in every cycle from ``code_first`` until the
  positions stop, which the specification states.
- The host reset test locates the strobe by two constants of the decoder's timing (3 cycles for a top register,
  8 for a partition). The core reset test's host model checks that the word taken equals the pins at the edge;
  a simulation without delays cannot show the bits of a word clearing at different times.
- The re-enable test cannot tell a target whose write landed 1 to 10 cycles before the apply from one whose write
  landed after it, and the corrected spare-pair assertion no longer checks a target whose conditions held for
  fewer than 64 cycles, even where its words were fetched in time.
- The MBIST_STATUS test's three captures read the full result. No run captures inside the three ``tck`` edges
  after the synchronized done rises, the case that the done history guards, so a mutant that forces that history
  high would survive. The mend relies on the fail bits being final before the BIST done flag rises and unchanged
  until a reset.
- The access-spacing test assumes the bench's 16 ns host clock, and checks at the pins the spacing that it meant
  to produce. Item 1's mend is not simulated in test mode or BIST, and no assertion ties a strobe to an open gate.
- ``wrap_skip`` reaches the one-chip last word only for radar start phases near the one it uses, so the
  generator refuses to write the case unless the skip happens, in the replica and in an active target.
  ``frame_cut`` sends its writes 16 cycles after a fetch with at least 96 cycles to the apply.
- A TAP reset clears ``wrp_mode``, which the partitions read, at any time. The interface requires the wrapper modes
  to be set before a test and held through it, and in functional operation ``wrp_mode`` is 0 and a TAP reset keeps
  it 0, so the RTL was left as it is.
