Release 1.4
===========

Release 1.4 is commit ``ddabb90``. Its layouts are those of ``ec95364``, which holds the mends of the late step
fetch, the fall of the position without a wrap and the check result (``runs/step_fetch.rst``,
``runs/position_fall.rst``). Both levels were laid out once from an empty ``build/`` in the main checkout, with
placement seed 1 and the layout stages at 4 threads. The commits between ``ec95364`` and ``ddabb90`` add the
documents, the recorded figures, the tests of the three mends and their run records. The runs, in this order:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``make gds abstract``, then ``make top-gds``, from an empty ``build/`` with the files of ``ec95364``
     - both levels from synthesis to GDS, the partition's views written one corner a run
   * - ``signoff run signoff/echo_partition.toml --record`` at ``629e91e``
     - SIGNOFF PASS (29 checks)
   * - ``make power-runs`` for each workload, then ``make checks``, at ``629e91e``
     - every own check passes but the partial-load ratio (76.0%), as the pending list says
   * - ``signoff run signoff/sefton_erg.toml --record`` at ``629e91e``
     - SIGNOFF PASS (30 checks); the figures of both runs written to ``runs/signoff.csv`` and committed as
       ``e84d2e2``
   * - ``make handoff`` at ``0363870`` (28 s)
     - every view of both levels written to ``build/handoff/``, 19 files for the top and 17 for the partition,
       each listed in its ``MANIFEST.tsv`` with size, checksum and commit, working tree clean; the views check
       passed at both levels
   * - ``make release`` at ``ddabb90`` (66 minutes)
     - ``signoff run --release`` of each level: SIGNOFF PASS for the partition (30 checks) and the top (31
       checks), each with its recorded figures matching ``runs/signoff.csv``; the top's mutant check caught 26 of
       30 and 16 of 20, the partition's 28 of 30 and 17 of 20
   * - ``make ir-maps``, ``make power-table``, ``make power-breakdown``
     - the drop maps from the release runs and the power table and breakdown from the power runs

``.ci/run`` in a clean clone with an empty home passed at ``ddabb90`` in 34 minutes, beside the release run.

Partition release run of release 1.4
------------------------------------

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  size         2 of 2 items passed, 4 s
    PASS  design       14 of 14 items passed, 5 s
    PASS  structure    6 of 6 items passed, 11 s
    PASS  antenna      1 of 1 items passed, 28 s
    PASS  crossings    6 of 6 items passed, 29 s
    PASS  equiv        6 of 6 items passed, 59 s
    PASS  grid         7 of 7 items passed, 889 s
    PASS  routing      6 of 6 items passed, 903 s
    PASS  placement    3 of 3 items passed, 940 s
    PASS  coverage     3 of 3 items passed, 940 s
    PASS  electrical   28 of 28 items passed, 956 s
    PASS  parasitics   3 of 3 items passed, 957 s
    PASS  slack        63 of 63 items passed, 959 s
    PASS  corners      15 of 15 items passed, 959 s
    PASS  bench        15 of 15 items passed, 961 s
    PASS  lvs          11 of 11 items passed, 1000 s
    PASS  drc          3 of 3 items passed, 1039 s
    PASS  macros       11 of 11 items passed, 1043 s
    PASS  clocks       15 of 15 items passed, 1045 s
    PASS  constrained  26 of 26 items passed, 1045 s
    PASS  exceptions   3 of 3 items passed, 1045 s
    PASS  sdc          29 of 29 items passed, 1046 s
    PASS  mutants      2 of 2 items passed, 1138 s
    PASS  rtl          7 of 7 items passed, 1164 s
    PASS  gatesim      24 of 24 items passed, 1732 s
    PASS  power        3 of 3 items passed, 1746 s
    PASS  ir           2 of 2 items passed, 1781 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS echo_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults

Top release run of release 1.4
------------------------------

::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 6 s
    PASS  structure    7 of 7 items passed, 28 s
    PASS  equiv        6 of 6 items passed, 45 s
    PASS  antenna      1 of 1 items passed, 168 s
    PASS  grid         7 of 7 items passed, 1048 s
    PASS  placement    3 of 3 items passed, 1102 s
    PASS  crossings    16 of 16 items passed, 1228 s
    PASS  bench        17 of 17 items passed, 1239 s
    PASS  parasitics   3 of 3 items passed, 1264 s
    PASS  electrical   28 of 28 items passed, 1265 s
    PASS  slack        72 of 72 items passed, 1266 s
    PASS  corners      15 of 15 items passed, 1268 s
    PASS  coverage     3 of 3 items passed, 1287 s
    PASS  constrained  26 of 26 items passed, 1473 s
    PASS  clocks       27 of 27 items passed, 1473 s
    PASS  exceptions   3 of 3 items passed, 1474 s
    PASS  sdc          34 of 34 items passed, 1474 s
    PASS  rtl          7 of 7 items passed, 1483 s
    PASS  macros       15 of 15 items passed, 1636 s
    PASS  routing      6 of 6 items passed, 1668 s
    PASS  lvs          12 of 12 items passed, 1753 s
    PASS  drc          3 of 3 items passed, 1908 s
    PASS  gatesim      24 of 24 items passed, 1936 s
    PASS  mutants      2 of 2 items passed, 1945 s
    PASS  power        5 of 5 items passed, 1955 s
    PASS  ir           2 of 2 items passed, 2063 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS sefton_erg: 31 passed; not applicable: frozen, rebuilt, faults

Release 1.3
===========

Release 1.3 is commit ``aca0269``. Its layouts are those of ``98e9311``: the partition's layout of ``1187d5f``, whose
RTL has not changed since, and the top laid out from the RTL in which a stop of tracking takes a loop correction
whole or not at all (``82c18e8``), with its long clock nets on Metal5 and the top metals. The commits between
``98e9311`` and ``aca0269`` add documents, run records and the recorded figures only. Its runs were made in the main
checkout with placement seed 1 and the layout stages at 4 threads, in this order (``runs/tracking_stop.rst``,
"Sign-off and release of that layout"):

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``make top-final`` in a checkout whose files were those of ``98e9311``, then ``make top-gds`` at ``98e9311``
     - the top from synthesis to the final stage; in the main checkout, into which that build was taken, every
       stage was up to date and only the GDS was merged; the partition's stages up to date from its build of
       ``1187d5f``
   * - ``signoff run signoff/echo_partition.toml --record`` at ``20e236d``
     - SIGNOFF PASS (29 checks); every recorded figure came out as before
   * - ``make power-runs`` for each workload, then ``make checks``
     - every own check passes but the partial-load ratio (75.6%), as the pending list says
   * - ``signoff run signoff/sefton_erg.toml --record`` at ``d63ae4f``
     - SIGNOFF PASS (30 checks); the new figures written to ``runs/signoff.csv`` and committed as ``fddee16``
   * - ``make handoff`` at ``d63ae4f`` (27 s)
     - every view of both levels written to ``build/handoff/``, 19 files for the top and 17 for the partition,
       each listed in its ``MANIFEST.tsv`` with size, checksum and commit, working tree clean; the views check
       passed at both levels
   * - ``make release``, started at ``fddee16`` (57 minutes; the top's run ran at ``aca0269``)
     - ``signoff run --release`` of each level: SIGNOFF PASS for the partition (30 checks) and the top (31
       checks), each with its recorded figures matching ``runs/signoff.csv``; the top's mutant check caught 26 of
       30 and 16 of 20
   * - ``make ir-maps``, ``make power-table``, ``make power-breakdown``
     - the drop maps from the release runs and the power table and breakdown from the power runs

The release was not made from an empty ``build/`` in a clean checkout, as release 1.2 was: the partition's layout
stages and the top's were taken from the builds in which they were made, where ``make`` found them up to date.

``.ci/run`` in a clean clone with an empty home passed at ``aca0269`` in 27 minutes, beside the release run.

Partition release run of release 1.3
------------------------------------

::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 3 s
    PASS  design       14 of 14 items passed, 5 s
    PASS  structure    6 of 6 items passed, 9 s
    PASS  crossings    6 of 6 items passed, 24 s
    PASS  antenna      1 of 1 items passed, 28 s
    PASS  placement    3 of 3 items passed, 607 s
    PASS  grid         7 of 7 items passed, 620 s
    PASS  parasitics   3 of 3 items passed, 628 s
    PASS  electrical   28 of 28 items passed, 628 s
    PASS  corners      15 of 15 items passed, 629 s
    PASS  slack        63 of 63 items passed, 629 s
    PASS  equiv        6 of 6 items passed, 633 s
    PASS  routing      6 of 6 items passed, 665 s
    PASS  coverage     3 of 3 items passed, 686 s
    PASS  lvs          11 of 11 items passed, 728 s
    PASS  bench        15 of 15 items passed, 728 s
    PASS  macros       11 of 11 items passed, 738 s
    PASS  clocks       15 of 15 items passed, 756 s
    PASS  exceptions   3 of 3 items passed, 756 s
    PASS  constrained  26 of 26 items passed, 756 s
    PASS  sdc          29 of 29 items passed, 757 s
    PASS  drc          3 of 3 items passed, 799 s
    PASS  rtl          7 of 7 items passed, 914 s
    PASS  mutants      2 of 2 items passed, 916 s
    PASS  power        3 of 3 items passed, 1238 s
    PASS  ir           2 of 2 items passed, 1269 s
    PASS  gatesim      24 of 24 items passed, 1347 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS echo_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults

Top release run of release 1.3
------------------------------

::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 4 s
    PASS  structure    7 of 7 items passed, 23 s
    PASS  crossings    16 of 16 items passed, 78 s
    PASS  equiv        6 of 6 items passed, 746 s
    PASS  placement    3 of 3 items passed, 873 s
    PASS  bench        17 of 17 items passed, 879 s
    PASS  antenna      1 of 1 items passed, 911 s
    PASS  grid         7 of 7 items passed, 915 s
    PASS  parasitics   3 of 3 items passed, 940 s
    PASS  electrical   28 of 28 items passed, 974 s
    PASS  slack        72 of 72 items passed, 982 s
    PASS  corners      15 of 15 items passed, 987 s
    PASS  coverage     3 of 3 items passed, 1100 s
    PASS  routing      6 of 6 items passed, 1102 s
    PASS  constrained  26 of 26 items passed, 1123 s
    PASS  clocks       27 of 27 items passed, 1123 s
    PASS  exceptions   3 of 3 items passed, 1123 s
    PASS  sdc          34 of 34 items passed, 1124 s
    PASS  rtl          7 of 7 items passed, 1140 s
    PASS  macros       15 of 15 items passed, 1169 s
    PASS  lvs          12 of 12 items passed, 1404 s
    PASS  gatesim      24 of 24 items passed, 1546 s
    PASS  power        5 of 5 items passed, 1566 s
    PASS  drc          3 of 3 items passed, 1603 s
    PASS  mutants      2 of 2 items passed, 1629 s
    PASS  ir           2 of 2 items passed, 1664 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS sefton_erg: 31 passed; not applicable: frozen, rebuilt, faults

Release 1.2
===========

Release 1.2 is commit ``04ed49c``. Its layouts are those of ``d9d978e``, which moved the carrier restore into each
target's Doppler rotation; the commits since add clock-gate assertions and bench checks, which leave the synthesized
netlists unchanged, and documents. Its runs were made in one clean checkout with ``build/`` empty, 4 threads and
placement seed 1, in this order:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``make signoff SIGNOFF_ARGS=--record`` (87 minutes)
     - both levels built to GDS from the committed files, with the same DEF files and synthesized netlists as
       the build of ``c4fbe46`` (``runs/timing_and_grid.rst``); SIGNOFF PASS for the partition (29 checks) and for
       the top (30 checks); the project's checks pass but for the partial-load ratio, as the pending list says, so
       make ended with an error there (``signoff_excerpts.rst``); ``runs/signoff.csv`` unchanged, since every
       recorded figure came out the same
   * - ``make handoff`` (39 s)
     - every view of both levels written to ``build/handoff/``, 19 files for the top and 17 for the partition,
       each listed in its ``MANIFEST.tsv`` with size, checksum and commit, working tree clean; the views check
       passed at both levels
   * - ``make release`` (39 minutes)
     - ``signoff run --release`` of each level: SIGNOFF PASS for the partition (30 checks) and the top (31
       checks); the top's mutant check caught 26 of 30 and 16 of 20 with the ``doppler`` mutant undecided

The top's mutant check was run on ``04ed49c`` four times: alone (``--only lock,design,bench,coverage,mutants``,
659 s), within ``make signoff``, within ``make release``, and in CI (``.ci/run`` in a clean clone with an empty
home, 7 minutes in all). Each caught 26 of 30 over all modules and 16 of 20 in control logic, with the proof of the
equivalent ``doppler`` mutant undecided, so the bar of 26 holds whether or not that proof ends.

Partition release run of release 1.2
------------------------------------

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 5 s
    PASS  structure    6 of 6 items passed, 16 s
    PASS  placement    3 of 3 items passed, 43 s
    PASS  equiv        6 of 6 items passed, 51 s
    PASS  antenna      1 of 1 items passed, 62 s
    PASS  grid         7 of 7 items passed, 64 s
    PASS  crossings    6 of 6 items passed, 69 s
    PASS  bench        15 of 15 items passed, 72 s
    PASS  parasitics   3 of 3 items passed, 92 s
    PASS  electrical   28 of 28 items passed, 94 s
    PASS  slack        63 of 63 items passed, 97 s
    PASS  corners      15 of 15 items passed, 98 s
    PASS  coverage     3 of 3 items passed, 117 s
    PASS  macros       11 of 11 items passed, 206 s
    PASS  clocks       15 of 15 items passed, 216 s
    PASS  exceptions   3 of 3 items passed, 229 s
    PASS  constrained  26 of 26 items passed, 229 s
    PASS  sdc          29 of 29 items passed, 229 s
    PASS  gatesim      24 of 24 items passed, 289 s
    PASS  power        3 of 3 items passed, 324 s
    PASS  routing      6 of 6 items passed, 334 s
    PASS  mutants      2 of 2 items passed, 359 s
    PASS  ir           2 of 2 items passed, 365 s
    PASS  drc          3 of 3 items passed, 473 s
    PASS  lvs          11 of 11 items passed, 477 s
    PASS  rtl          7 of 7 items passed, 484 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS echo_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults

Top release run of release 1.2
------------------------------

::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 5 s
    PASS  structure    7 of 7 items passed, 26 s
    PASS  equiv        6 of 6 items passed, 47 s
    PASS  bench        17 of 17 items passed, 55 s
    PASS  crossings    15 of 15 items passed, 92 s
    PASS  parasitics   3 of 3 items passed, 151 s
    PASS  placement    3 of 3 items passed, 153 s
    PASS  electrical   28 of 28 items passed, 154 s
    PASS  slack        72 of 72 items passed, 157 s
    PASS  corners      15 of 15 items passed, 165 s
    PASS  coverage     3 of 3 items passed, 173 s
    PASS  grid         7 of 7 items passed, 198 s
    PASS  antenna      1 of 1 items passed, 202 s
    PASS  power        5 of 5 items passed, 249 s
    PASS  gatesim      24 of 24 items passed, 250 s
    PASS  constrained  26 of 26 items passed, 301 s
    PASS  clocks       27 of 27 items passed, 301 s
    PASS  exceptions   3 of 3 items passed, 301 s
    PASS  sdc          34 of 34 items passed, 303 s
    PASS  macros       15 of 15 items passed, 354 s
    PASS  routing      6 of 6 items passed, 356 s
    PASS  ir           2 of 2 items passed, 654 s
    PASS  mutants      2 of 2 items passed, 1177 s
    PASS  rtl          7 of 7 items passed, 1330 s
    PASS  lvs          12 of 12 items passed, 1632 s
    PASS  drc          3 of 3 items passed, 1860 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS sefton_erg: 31 passed; not applicable: frozen, rebuilt, faults

Release 1.1
===========

Release 1.1 holds the layouts of commit ``034bdde``, on which the clock's top leg meets its budget. Its runs were
made in one clean checkout with 4 threads and placement seed 1, in this order:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``make signoff SIGNOFF_ARGS=--record`` at ``034bdde``
     - SIGNOFF PASS for the partition (29 checks) and for the top (30 checks); the project's checks pass but for
       partial-load power, as the pending list says (``signoff_excerpts.rst``). The same checkout had built both
       levels from an empty ``build/`` in the stopped run of ``d9a144d``, and make ran again only the stages whose
       inputs had changed.
   * - ``make handoff`` at ``c990916`` (documents only since ``034bdde``)
     - every view of both levels written to ``build/handoff/``, 19 files for the top and 17 for the partition,
       each listed in its ``MANIFEST.tsv`` with size, checksum and commit, working tree clean
   * - ``signoff run signoff/sefton_erg.toml --release`` at ``034bdde``, with ``runs/signoff.csv`` as recorded
     - SIGNOFF PASS, 31 checks; the mutant check caught 26 of 30 and 15 of 20 with the machine otherwise idle

The partition's release run was not repeated: no input of the partition has changed since release 1.0, whose
partition release run passed (below).

Top release run of release 1.1
------------------------------

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 5 s
    PASS  structure    7 of 7 items passed, 20 s
    PASS  bench        17 of 17 items passed, 39 s
    PASS  equiv        6 of 6 items passed, 56 s
    PASS  antenna      1 of 1 items passed, 103 s
    PASS  crossings    15 of 15 items passed, 105 s
    PASS  placement    3 of 3 items passed, 126 s
    PASS  coverage     3 of 3 items passed, 143 s
    PASS  grid         7 of 7 items passed, 148 s
    PASS  parasitics   3 of 3 items passed, 185 s
    PASS  electrical   28 of 28 items passed, 189 s
    PASS  slack        72 of 72 items passed, 194 s
    PASS  corners      15 of 15 items passed, 214 s
    PASS  gatesim      24 of 24 items passed, 247 s
    PASS  power        5 of 5 items passed, 257 s
    PASS  constrained  26 of 26 items passed, 296 s
    PASS  clocks       27 of 27 items passed, 297 s
    PASS  exceptions   3 of 3 items passed, 297 s
    PASS  sdc          34 of 34 items passed, 298 s
    PASS  macros       15 of 15 items passed, 317 s
    PASS  ir           2 of 2 items passed, 966 s
    PASS  mutants      2 of 2 items passed, 1080 s
    PASS  routing      6 of 6 items passed, 1168 s
    PASS  rtl          7 of 7 items passed, 1190 s
    PASS  lvs          12 of 12 items passed, 1545 s
    PASS  drc          3 of 3 items passed, 1754 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS sefton_erg: 31 passed; not applicable: frozen, rebuilt, faults

Release 1.0
===========

Release 1.0 is commit ``674c2e6``. Its runs were made in a clean checkout with ``build/`` empty, 4 threads and
placement seed 1, in this order:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``make signoff SIGNOFF_ARGS=--record``
     - both levels rebuilt to GDS; SIGNOFF PASS for the partition (29 checks) and for the top (30 checks); the
       project's checks fail on the clock's top leg and the partial-load power, as the pending list says
       (``signoff_excerpts.rst``)
   * - ``make handoff``
     - every view of both levels written to ``build/handoff/``, 19 files for the top and 17 for the partition, each
       listed in its ``MANIFEST.tsv`` with size, checksum and commit
   * - ``signoff run signoff/echo_partition.toml --release``
     - SIGNOFF PASS, 30 checks
   * - ``signoff run signoff/sefton_erg.toml --release``
     - SIGNOFF FAIL on mutants alone: 25 of 30 against 26, with the other 30 checks passed

The top's release run left mutant 25 (the never-reset ``doppler`` register of a target's Doppler NCO) undecided,
where ``make signoff`` had proved it equivalent minutes before on the same commit. Its proof is a property check
with 30 s of processor time, and it ran over in the release run and in three CI runs after it (alone and beside
other runs, on four cores or all of them, and with the sign-off's patience at 3). The mutant record traces why the
register changes no output: it is loaded at every ``seq_apply`` on the edge before the NCO first reads it. This is
listed in the pending list as a fault of the sign-off's proof budget (``tool:``), so the top's runs now end
SIGNOFF OPEN on it where the proof runs over. A second release run of the top, at ``c075cc7`` with the patience setting, was stopped once its mutant check had
failed the same way, and its static drop run was kept for the drop maps.

The manifests say "working tree dirty" because ``--record`` had rewritten ``runs/signoff.csv`` before the hand-off.

Partition release run
---------------------

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 3 s
    PASS  design       14 of 14 items passed, 4 s
    PASS  structure    6 of 6 items passed, 9 s
    PASS  crossings    6 of 6 items passed, 31 s
    PASS  grid         7 of 7 items passed, 42 s
    PASS  placement    3 of 3 items passed, 43 s
    PASS  equiv        6 of 6 items passed, 44 s
    PASS  bench        15 of 15 items passed, 45 s
    PASS  antenna      1 of 1 items passed, 54 s
    PASS  parasitics   3 of 3 items passed, 57 s
    PASS  corners      15 of 15 items passed, 60 s
    PASS  electrical   28 of 28 items passed, 60 s
    PASS  slack        63 of 63 items passed, 62 s
    PASS  macros       11 of 11 items passed, 133 s
    PASS  clocks       15 of 15 items passed, 134 s
    PASS  constrained  26 of 26 items passed, 134 s
    PASS  exceptions   3 of 3 items passed, 146 s
    PASS  sdc          29 of 29 items passed, 146 s
    PASS  gatesim      24 of 24 items passed, 188 s
    PASS  coverage     3 of 3 items passed, 208 s
    PASS  routing      6 of 6 items passed, 213 s
    PASS  power        3 of 3 items passed, 231 s
    PASS  mutants      2 of 2 items passed, 253 s
    PASS  ir           2 of 2 items passed, 257 s
    PASS  lvs          11 of 11 items passed, 317 s
    PASS  drc          3 of 3 items passed, 318 s
    PASS  rtl          7 of 7 items passed, 329 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS echo_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults

Top release run
---------------

::

    FAIL  mutants      1 of 2 items passed, 1013 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent); see
        build/signoff/sefton_erg/mutants/mutants.csv
    SIGNOFF FAIL sefton_erg (not signed off): 30 passed; failed: mutants; not applicable: frozen, rebuilt, faults
