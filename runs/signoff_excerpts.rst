Sign-off report excerpts
========================

Short excerpts of the whole sign-off runs, as the sign-off command printed them. The partition's run is at
commit ``ebc87d2``, the top's at ``417949b``, and the top's run of slack and electrical at ``9b1ae18``.

Partition
---------

::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 3 s
    PASS  structure    6 of 6 items passed, 8 s
    PASS  antenna      1 of 1 items passed, 24 s
    PASS  crossings    6 of 6 items passed, 25 s
    PASS  placement    3 of 3 items passed, 27 s
    PASS  bench        15 of 15 items passed, 34 s
    PASS  grid         7 of 7 items passed, 36 s
    PASS  equiv        6 of 6 items passed, 38 s
    PASS  parasitics   3 of 3 items passed, 56 s
    PASS  electrical   28 of 28 items passed, 59 s
    PASS  corners      15 of 15 items passed, 60 s
    PASS  slack        63 of 63 items passed, 60 s
    PASS  coverage     3 of 3 items passed, 71 s
    PASS  macros       11 of 11 items passed, 71 s
    PASS  clocks       15 of 15 items passed, 139 s
    PASS  constrained  26 of 26 items passed, 151 s
    PASS  exceptions   3 of 3 items passed, 151 s
    PASS  sdc          29 of 29 items passed, 152 s
    PASS  gatesim      24 of 24 items passed, 189 s
    PASS  power        3 of 3 items passed, 204 s
    PASS  routing      6 of 6 items passed, 228 s
    PASS  ir           2 of 2 items passed, 254 s
    OPEN  mutants      1 of 2 items passed, 274 s
    PASS  lvs          11 of 11 items passed, 352 s
    PASS  rtl          7 of 7 items passed, 362 s
    PASS  drc          3 of 3 items passed, 1325 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN echo_partition (not signed off): 27 passed; open: mutants; not applicable: frozen, rebuilt, level

Top
---

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 6 s
    PASS  structure    7 of 7 items passed, 22 s
    PASS  bench        17 of 17 items passed, 37 s
    PASS  placement    3 of 3 items passed, 55 s
    PASS  equiv        6 of 6 items passed, 73 s
    PASS  antenna      1 of 1 items passed, 105 s
    PASS  grid         7 of 7 items passed, 147 s
    PASS  crossings    15 of 15 items passed, 148 s
    PASS  coverage     3 of 3 items passed, 182 s
    PASS  parasitics   3 of 3 items passed, 245 s
    FAIL  electrical   21 of 28 items passed, 250 s
            fail slew/func/slow_1p08V_125C: 1 pins over; worst _31335_/B1 2.542 ns (at most 2.507)
            fail capacitance/func/slow_1p08V_125C: 2 pins over; worst rebuffer7162/X 309 fF (at most 300), u_track
            fail slew/shift/slow_1p08V_125C: 1 pins over; worst _31335_/B1 2.542 ns (at most 2.507)
            fail capacitance/shift/slow_1p08V_125C: 2 pins over; worst rebuffer7162/X 309 fF (at most 300), u_trac
            fail slew/bist/slow_1p08V_125C: 1 pins over; worst _31335_/B1 2.542 ns (at most 2.507)
            fail capacitance/bist/slow_1p08V_125C: 2 pins over; worst rebuffer7162/X 309 fF (at most 300), u_track
            fail port_buffers: 1 ports meet logic with no buffer or pad between: host_rst_n
    FAIL  slack        70 of 72 items passed, 255 s
            fail setup/func/slow_1p08V_125C: -0.34429 ns (at least 0), u_packet_decoder.u_parser.address[3]$_DFFE_
            fail setup/bist/slow_1p08V_125C: -0.34429 ns (at least 0), u_packet_decoder.u_parser.address[3]$_DFFE_
    PASS  corners      15 of 15 items passed, 275 s
    PASS  gatesim      24 of 24 items passed, 320 s
    PASS  power        5 of 5 items passed, 332 s
    PASS  macros       15 of 15 items passed, 386 s
    PASS  constrained  26 of 26 items passed, 395 s
    PASS  exceptions   3 of 3 items passed, 396 s
    PASS  clocks       27 of 27 items passed, 396 s
    PASS  sdc          34 of 34 items passed, 398 s
    PASS  routing      6 of 6 items passed, 666 s
    FAIL  ir           1 of 2 items passed, 1080 s
            fail drop/VDD: 1.1888 % (at most 1), 14.3 mV at clkbuf_2_0_0__00588_ (983.477, 1225.17)
    OPEN  mutants      1 of 2 items passed, 1188 s
    PASS  rtl          7 of 7 items passed, 1290 s
    PASS  lvs          12 of 12 items passed, 1616 s

Top, slack and electrical at ``9b1ae18``
------------------------------------------

::

    PASS  electrical   28 of 28 items passed, 105 s
    FAIL  slack        70 of 72 items passed, 106 s
            fail setup/func/slow_1p08V_125C: -0.27189 ns (at least 0), u_packet_decoder.u_parser.address[3]$_DFFE_
            fail setup/bist/slow_1p08V_125C: -0.27189 ns (at least 0), u_packet_decoder.u_parser.address[3]$_DFFE_
    figures: period_ns=8.695 setup_slack_ns=-0.27189 hold_slack_ns=0.093738
