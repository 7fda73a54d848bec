=============================================
Release 1.1
=============================================

.. ===========================================================================
.. release_1_1.rst : the tile, the late change and the 1.0 GHz grade built,
.. signed off and released from one clean clone
.. ===========================================================================

1 What was run
==============

Release 1.1 is commit a091a60: the tile and the late change of release
1.0, and the 1.0 GHz grade (``vpe_tile_1ghz``). It was cloned into an
empty folder, with ``build`` a link to an empty folder and ``HOME`` an
empty folder, on one machine of 15 cores and 47 GB, and every command
below ran in that clone at that commit, each with its pinned thread
count. The folders named in this record are the clone's.

1. Side by side: ``make`` (synthesis to GDS of the tile) and ``make
   grade`` (synthesis to GDS of the grade in ``build/1ghz``).
2. Side by side: ``make signoff SIGNOFF_J=6``, ``make eco eco-signoff
   SIGNOFF_J=6`` and ``make grade-signoff SIGNOFF_J=5``. The kernel
   stopped the late change's patch session for want of memory twelve
   minutes in, while the two sign-off runs held 23 GB; ``make eco
   eco-signoff SIGNOFF_J=6`` was started again once the tile's sign-off
   run had ended, and make took it up from the patch session.
3. ``make views``, ``make grade-views`` and, after the late change's
   sign-off, ``make eco-views``.
4. ``signoff run signoff/vpe_tile_1ghz.toml --release -j 5 --out
   build/signoff/grade_release15``, then ``signoff run
   signoff/vpe_tile.toml --release -j 5 --out build/signoff/release15``,
   and ``signoff run signoff/vpe_tile_eco.toml --release -j 5 --out
   build/signoff/eco_release15``, each beside the late change's steps.

``make signoff``, ``make eco-signoff`` and ``make grade-signoff`` each run
every sign-off check of their configuration and then the own checks with
their self-tests. The commits after a091a60 change documents, add two
scripts that no build reads (``scripts/trace_hold_buffers.tcl``,
``scripts/compare_gds.py``) and extend the report
``scripts/drc_windows.py``. ``signoff/pending`` is empty at a091a60. The
lock check is not applicable in a clone, which has no locked copy of the
limits beside it; in the project's checkout it passed in the runs of
record.

A first release run, from three clones at three commits, is kept in
section 8. This one replaces it: every database now comes from the
release commit, and the tile's ECO stage ran with the ECO scripts of the
grade's changes (b79250b), which the first run had not done.

2 Times
=======

Commands ran side by side, so the minutes are each command's own and
include waiting on the others.

========================================= ======== =======================================
command                                   minutes  note
========================================= ======== =======================================
``make``                                  81       01:10 to 02:31, beside ``make grade``
``make grade``                            81       01:11 to 02:32
``make signoff SIGNOFF_J=6``              51       02:31 to 03:22
``make grade-signoff SIGNOFF_J=5``        56       02:32 to 03:28
``make eco eco-signoff``, first start     12       02:31 to 02:43, stopped by the kernel
                                                   in the patch session (memory)
``make views``                            2        03:22 to 03:24
``make eco eco-signoff SIGNOFF_J=6``      81       03:24 to 04:45, from the patch session
``make grade-views``                      2        03:28 to 03:30
grade release run                         36       03:30 to 04:06
tile release run                          26       04:06 to 04:32
``make eco-views``                        1        04:45 to 04:46
late change release run                   26       04:46 to 05:12
========================================= ======== =======================================

3 Verdicts
==========

================================================ ==========================================
run (clone's ``build/signoff``)                  verdict
================================================ ==========================================
``full`` (``make signoff``, tile)                SIGNOFF PASS, 28 passed; not applicable:
                                                 lock, frozen, antenna, rebuilt, levels,
                                                 faults
``eco_full`` (``make eco-signoff``)              SIGNOFF PASS, 29 passed; not applicable:
                                                 lock, antenna, rebuilt, levels, faults
``grade_full`` (``make grade-signoff``)          SIGNOFF PASS, 28 passed; not applicable:
                                                 lock, frozen, antenna, rebuilt, levels,
                                                 faults
``release15`` (tile, ``--release``)              SIGNOFF PASS, 28 passed, record 24 of 24
``eco_release15`` (late change, ``--release``)   SIGNOFF PASS, 29 passed, record 24 of 24
``grade_release15`` (grade, ``--release``)       SIGNOFF PASS, 28 passed, record 24 of 24
own checks of the tile, the late change and the  all passed, each self-test failed on its
grade                                            bad input; views read back at SS, TT and
                                                 FF with no finding
================================================ ==========================================

The record checks of the release runs compared each run's figures with
``runs/signoff.csv``: the tile's and the late change's with the rows of
release 1.0's runs of record, the grade's with those of its run of
record on g4 (``build/signoff/grade_record4`` in the project's checkout).
The own checks gave the figures of the runs of record: register skew
35.0, 33.1 and 32.6 ps at SS, TT and FF on the tile and 35.3, 33.6 and
32.3 ps on the grade, insertion 386.2 ps at SS on the grade, and scan
shift through 11,432 flops in 8 chains on each.

4 The databases against release 1.0
===================================

The clone's databases and views were compared with those of release 1.0
built again from a clean clone of af65dd7 (release 1.0's own folders are
not on this machine; that build is clone C of section 8). Files were
compared by md5, the GDS files by ``scripts/compare_gds.py``, which sets
aside the dates of BGNLIB and BGNSTR records and fails on any other
difference (it failed on the grade's GDS against the tile's: the record
counts differ), and the synthesized netlists with the source paths of
their attributes set aside.

========================================= ==========================================
compared                                  result
========================================= ==========================================
tile: ``5_route.odb``, ``6_final.odb``,   identical
DEF, netlist
tile: GDS                                 16,411,944 records, the same but for the
                                          dates of 157 (BGNLIB, BGNSTR)
tile: synthesized netlist                 identical but for the source paths in
                                          its attributes
late change: ``6_final.odb``, DEF,        identical
netlist
late change: GDS                          16,421,204 records, the same but for the
                                          dates of 160 (BGNLIB, BGNSTR)
late change: synthesized netlist          identical but for the source paths in
                                          its attributes
late change record                        ``runs/late_change_cells.txt`` written
(``runs/late_change_cells.txt``)          again by ``make eco``, identical to the
                                          committed file
views of both: early and late Liberty at  identical
SS, TT and FF, LEF, netlist, mode SDCs
views of both: GDS                        the database's GDS (md5)
views of both: SPEF at SS, TT and FF      identical but for the date line
========================================= ==========================================

The tile's ``6_final.odb`` comes from its ECO stage, so that stage, run
here with the ECO scripts as they stand since b79250b, made release
1.0's database again.

5 The grade against run g4
==========================

The clone's grade databases were compared with those of run g4 in the
project's checkout, from which the grade's figures of
``runs/grade_1ghz.rst`` come:

========================================= ==========================================
compared                                  result
========================================= ==========================================
``5_route.odb``, ``6_final.odb``,         identical (md5)
``6_final.def``, ``6_final.v``
GDS                                       16,393,338 records, the same but for the
                                          dates of 170 (BGNLIB, BGNSTR)
synthesized netlist                       identical but for the source paths in
                                          its attributes
views: early and late Liberty at SS, TT   identical
and FF, LEF, netlist
views: SPEF at SS, TT and FF              identical but for the date line
views: mode SDCs                          identical to those of the first run's
                                          clone B (the checkout wrote none)
views: GDS                                the database's GDS (md5)
========================================= ==========================================

6 DRC draws on the grade
========================

Sign-off's DRC runs the deck on a draw of 89 window clips of the die's
441 windows (87 to 89 windows). Beside the run of record, draws with
``--seed`` ran on g4's final database in the project's checkout, each
``signoff run signoff/vpe_tile_1ghz.toml --only drc --seed N`` with its
own ``--out``, and ``scripts/drc_windows.py`` counted the windows drawn:

=================================== ======= ==================================
run (project's ``build/signoff``)   windows windows drawn together
=================================== ======= ==================================
``grade_record4`` (no seed)         87      87
``grade_drc_seed1``                 87      149
``grade_drc_seed2``                 88      192
``grade_drc_seed3``                 89      211
``grade_drc_seed4``                 88      234
``grade_drc_seed5``                 89      249
``grade_drc_seed6``                 89      260
``grade_drc_seed7``                 87      267
``grade_drc_seed8``                 89      271
``grade_drc_seed9``                 88      275
``grade_drc_seed10``                89      280
``grade_drc_seed11``                87      281
``grade_drc_seed12``                88      285
``grade_drc_seed13``                88      287
``grade_drc_seed14``                89      288
``grade_drc_seed15``                89      290
``grade_drc_seed16``                88      290
``grade_drc_seed17``                89      291
``grade_drc_seed18``                89      291
``grade_drc_seed19``                88      291
=================================== ======= ==================================

Every draw passed. The first start of seed 4 and one of seed 5 were
stopped unfinished (the kernel for want of memory, and by hand to make
room during two detailed routes) and judged nothing; both ran again in
full. The draws stopped adding windows: the last six added 1, 2, 0, 1, 0
and 0, and the twenty drew 291 of the 441 windows together.
``scripts/drc_windows.py --macro-lef`` counts them by how much of each
window the SRAM macros cover:

=================== ======= ===== ===========
window              windows drawn never drawn
=================== ======= ===== ===========
no macro            261     231   30
part macro          150     60    90
all macro           30      0     30
=================== ======= ===== ===========

So sign-off's draw favours windows of logic alone and never took one that
a macro covers whole; the 150 windows never drawn are mostly at the
macros' edges and over them, where the deck would judge the macros' LEF
pins and the logic beside them. The windows not drawn were never checked by the deck;
the router's own check of the whole die found no violation after each
routing session.

7 What stays open
=================

- The grade's open items of ``runs/grade_1ghz.rst`` (bank 5's SRAM clock
  lead of 32.3 ps at FF, a slew 0.8 ps under its limit, 1,955 hold
  buffers, traced by group in its section 11) and the tile's of the
  README stand.
- DRC rests on the draws of section 6 for the grade and on the seven
  draws of each 850 MHz database (``runs/release_1_0.rst``); the windows
  never drawn were not checked by the deck. The SRAM's typical-only view
  makes every path through a macro, the macro part of power and the drop
  estimates.
- The machine's 47 GB bound how many large sessions ran at once: the
  late change's patch session (about 18 GB) was stopped once beside two
  sign-off runs and started again alone; the runs that followed were
  ordered so that no two build sessions shared the machine.
- ``.ci/run`` from a clean clone of 320191e with an empty HOME and an
  empty environment but PATH and ``PYTHON_EXE`` passed in 599 s on
  this machine, beside the late change's own checks and two DRC draws.

8 First release run, from three clones
======================================

Before this record, release 1.1 was made from three clones at three
commits and named f270661. Its record follows as it was written; the
clone folders it names are those of that run. It is replaced by sections
1 to 7.

8.1 What was run
----------------

Release 1.1 adds the 1.0 GHz grade (``vpe_tile_1ghz``) to the tile and
the late change of release 1.0. Each clone below was made into an empty
folder, with ``build`` a link to an empty folder and ``HOME`` an empty
folder, on one machine of 15 cores and 47 GB, each command with its
pinned thread count. The folders named in this record are the clones'.

Clone A, the 850 MHz databases, cloned at commit 1239310:

1. ``make``: synthesis to GDS of the tile.
2. Side by side: ``make signoff SIGNOFF_J=6`` and ``make eco eco-signoff
   SIGNOFF_J=6``.
3. ``make views eco-views``.
4. ``git pull`` to f270661, then ``signoff run signoff/vpe_tile.toml
   --release -j 5 --out build/signoff/release14`` and ``signoff run
   signoff/vpe_tile_eco.toml --release -j 5 --out
   build/signoff/eco_release14``.

Clone B, the grade, cloned at commit b79250b:

1. ``make grade``: synthesis to GDS of the grade in ``build/1ghz``.
2. ``git pull`` to f270661, then ``make grade-signoff SIGNOFF_J=5``
   (every sign-off check of ``signoff/vpe_tile_1ghz.toml``, then the
   grade's own checks with their self-tests).
3. ``make grade-views``.
4. ``signoff run signoff/vpe_tile_1ghz.toml --release -j 5 --out
   build/signoff/grade_release1``.

Clone C, release 1.0 (commit af65dd7), for the comparison of section 8.4:
``make``, ``make eco`` and ``make views eco-views``.

The commits after 1239310 change no file that the tile or the late change
builds from but the two ECO scripts, ``flow/scripts/eco.tcl`` and
``eco_fast.tcl`` (b79250b), and the flow's make file, which passes the
grade's ECO settings. Their new branches act only where a grade's ECO
settings select them; for the tile, both sessions now find a bank's two
macros by name rather than through its SRAM clock buffer's net (the same
two pins), and the tap walk ends with the stage's error at the clock
port, where it would have stopped the timer before. Clone A's databases
were built before these changes, and its tile's ECO stage was not run
again with them. The commits after b79250b change no file that the grade
builds from: they remove the grade's pending row, let the scan shift
script count SLVT scan flops, and add records. ``signoff/pending`` is
empty at f270661.

The lock check is not applicable in a clone, which has no locked copy of
the limits beside it; in the project's checkout it passed in the runs of
record.

8.2 Times
---------

Several commands ran side by side, and clone C's builds ran beside them
on the same cores, so the minutes are each command's own and include
waiting on the others.

========================================= ======== =======================================
command                                   minutes  note
========================================= ======== =======================================
A ``make``                                74       18:03 to 19:17
A ``make signoff SIGNOFF_J=6``            67       19:46 to 20:53
A ``make eco eco-signoff SIGNOFF_J=6``    98       19:46 to 21:24
A ``make views eco-views``                7        the mode SDCs, the rest was built
A tile release run                        39       22:19 to 22:58
A late change release run                 33       23:03 to 23:36
B ``make grade``                          93       20:47 to 22:20
B ``make grade-signoff SIGNOFF_J=5``      76       22:20 to 23:36
B ``make grade-views``                    3        the mode SDCs, the rest was built
B grade release run                       37       23:40 to 00:17
========================================= ======== =======================================

8.3 Verdicts
------------

================================================ ==========================================
run (clone's ``build/signoff``)                  verdict
================================================ ==========================================
A ``full`` (``make signoff``, tile)              SIGNOFF PASS, 28 passed; not applicable:
                                                 lock, frozen, antenna, rebuilt, levels,
                                                 faults
A ``eco_full`` (``make eco-signoff``)            SIGNOFF PASS, 29 passed; not applicable:
                                                 lock, antenna, rebuilt, levels, faults
A ``release14`` (tile, ``--release``)            SIGNOFF PASS, 28 passed, release bars met,
                                                 record 24 of 24
A ``eco_release14`` (late change, ``--release``) SIGNOFF PASS, 29 passed, release bars met,
                                                 record 24 of 24
B ``grade_full`` (``make grade-signoff``)        SIGNOFF PASS, 28 passed; not applicable:
                                                 lock, frozen, antenna, rebuilt, levels,
                                                 faults
B ``grade_release1`` (grade, ``--release``)      SIGNOFF PASS, 28 passed, release bars met,
                                                 record 24 of 24
A tile and late change own checks                all passed, each self-test failed on its
                                                 bad input
B grade own checks                               all passed, each self-test failed on its
                                                 bad input; views read back at SS, TT and
                                                 FF with no finding
================================================ ==========================================

The record checks of the release runs compared each run's figures with
``runs/signoff.csv``: the tile's and the late change's with the rows of
release 1.0's runs of record, the grade's with those of its run of
record on g4 (``build/signoff/grade_record4`` in the project's checkout).

8.4 The databases against release 1.0
-------------------------------------

Clone A's databases and views were compared with clone C's, which are
release 1.0's built again from a clean clone of af65dd7 (release 1.0's
own folders are not on this machine). Files were compared by md5; the
GDS files record by record, with the dates of BGNLIB and BGNSTR set aside
(a short script run by hand, not committed, which reported a difference
when given the grade's GDS against the tile's); the synthesized netlists
with the source paths of their attributes set aside.

========================================= ==========================================
compared                                  result
========================================= ==========================================
tile: ``5_route.odb``, ``6_final.odb``,   identical
DEF, netlist
tile: GDS                                 16,411,944 records, the same but for the
                                          dates of 157 (BGNLIB, BGNSTR)
tile: synthesized netlist                 identical but for the source paths in
                                          its attributes
late change: ``6_final.odb``, DEF,        identical
netlist
late change: GDS                          16,421,204 records, the same but for the
                                          dates of 160 (BGNLIB, BGNSTR)
late change: synthesized netlist          identical but for the source paths in
                                          its attributes
late change record                        ``runs/late_change_cells.txt`` written
(``runs/late_change_cells.txt``)          again by ``make eco`` in both clones,
                                          identical
views of both: early and late Liberty at  identical
SS, TT and FF, LEF, netlist, mode SDCs
views of both: GDS                        the same records as the databases' GDS,
                                          but for the same dates
views of both: SPEF at SS, TT and FF      identical but for the date line
========================================= ==========================================

8.5 The grade's clean clone against run g4
------------------------------------------

Clone B's grade databases were compared with those of run g4 in the
project's checkout, which built ``5_route.odb`` at 1239310 and the ECO
stage on at b79250b:

========================================= ==========================================
compared                                  result
========================================= ==========================================
``6_final.odb``, ``6_final.def``,         identical (md5)
``6_final.v``
========================================= ==========================================

So the grade's figures of ``runs/grade_1ghz.rst`` (run g4) are those of
the release.

8.6 What stayed open
--------------------

- The release was made from three clones at three commits, not from one
  clone at the release commit: the 850 MHz databases were built at
  1239310, the grade at b79250b, and the release runs ran at f270661.
  The files the tile and the late change build from changed after
  1239310 only in the ECO stage's scripts, behind the grade's settings
  (section 8.1), and the tile's ECO stage was not run again with them.
- Clone C's build was stopped three times by the kernel for want of
  memory while it routed beside the release runs, and was started again
  from its global route each time; its results come from the run that
  completed.
- ``.ci/run`` from a clean clone of d1e69f4 (the records after
  f270661), with an empty HOME and an empty environment but PATH and
  ``PYTHON_EXE``, passed in 657 s on this machine while clone C and a
  DRC draw ran beside it; the project's CI passed in 1,095 s on 1239310.
- The grade's open items of ``runs/grade_1ghz.rst`` (bank 5's SRAM clock
  lead of 32.3 ps at FF, a slew 0.8 ps under its limit, 1,955 hold
  buffers) and the tile's of the README stand.
- DRC rests on the draws of section 6 for the grade and on the seven
  draws of each 850 MHz database (``runs/release_1_0.rst``); the windows
  never drawn were not checked by the deck. The SRAM's typical-only view
  makes every path through a macro, the macro part of power and the drop
  estimates.


9 The README's status at release 1.1
====================================

Until release 1.2 work began, the README gave the status below, with the
history of release 1.0 and the grade. It is kept here as it stood at
commit 41225f0; the README now gives the current release and what is
open.

9.1 Status
----------

Release 1.1 is commit a091a60: the tile and the late change of release
1.0, and the 1.0 GHz grade. From one clean clone of it, with an empty
build folder and an empty HOME, ``make``, ``make grade``, ``make
signoff``, ``make grade-signoff``, ``make eco eco-signoff``, ``make
views``, ``make grade-views`` and ``make eco-views`` rebuilt the three
databases, and ``signoff run --release`` ended SIGNOFF PASS on the tile
(the clone's ``build/signoff/release15``, 28 checks passed), on the late
change (``eco_release15``, 29 passed) and on the grade
(``grade_release15``, 28 passed), with ``signoff/pending`` empty, in
242 minutes from the clone (``runs/release_1_1.rst``). The tile's and the
late change's databases and views came out byte for byte those of
release 1.0 rebuilt from a clean clone of af65dd7, but for the dates in
the GDS and the SPEF, and the grade's those of its run of record, g4.
Commits after a091a60 change documents and the two report scripts
``scripts/trace_hold_buffers.tcl`` and ``scripts/compare_gds.py``, which
no build reads, and let ``scripts/drc_windows.py`` run without a late
change record and count windows by their macro cover. ``.ci/run`` passed in 599 s from a clean clone of
320191e with an empty HOME. An earlier release run from three clones
at three commits, which named f270661, is kept in
``runs/release_1_1.rst``, section 8.

The low-power tile (``vpe_tile_lp``, ``make lp``, configuration
``signoff/vpe_tile_lp.toml``, specification section 11) is not signed off.
Its first build (``runs/low_power.rst``) drew 32.24 mW on the workload
against release 1.0's 71.60 mW (an estimate, ``build/signoff/lp_full``),
under the limit of 45 mW, and passed the locked bench, the lockstep
comparison with the late change and 26 sign-off checks, but failed on hold
(-7.0 ps), one slew and the own clock report (register skew 66.4 ps,
insertion 463.0 ps at SS). A second build with the register gates copied
by location came out worse at the tree stage and was stopped. Release 1.2
is not made.

Release 1.0 is commit af65dd7. From a clean clone of it, with an empty
build folder and an empty HOME, ``make``, ``make signoff``, ``make eco
eco-signoff`` and ``make views eco-views`` rebuilt both databases, and
``signoff run --release`` ended SIGNOFF PASS on the tile (the clone's
``build/signoff/release13``, 28 checks passed) and SIGNOFF PASS on the
late change (``build/signoff/eco_release13``, 29 passed), with
``signoff/pending`` empty, in 178 minutes from the clone
(``runs/release_1_0.rst``). The databases and views came out byte for byte
those of the runs of record, but for dates.

The 1.0 GHz grade (``vpe_tile_1ghz``, ``make grade``, configuration
``signoff/vpe_tile_1ghz.toml``) is signed off: the late change's function
cycle for cycle at 1,000 ps in release 1.0's outline, pins, macro
placement and grid. Its run of record, ``signoff run
signoff/vpe_tile_1ghz.toml --record`` on run g4 (``build/signoff/grade_record4``,
commit a9b3f89, database built at b79250b), ended SIGNOFF PASS with 28
checks passed and nothing pending: setup +6.1 ps at SS, hold +5.9 ps at
FF, power 84.68 mW on the workload (an estimate). The equivalence check
of its final netlist against the late change's synthesized netlist passed
(``build/signoff/grade_equiv_eco_g4``), and its own checks passed
(``make grade-own-checks``). ``runs/grade_1ghz.rst`` gives the runs g1
to g4, causes and fixes, power of both grades and what is open, and
``runs/grade_1ghz_trial.rst`` the trial placements. The grade's make
targets are ``grade``, ``grade-signoff``, ``grade-own-checks``,
``grade-views``, ``grade-ir-offsets``, ``grade-bumps`` and ``grade-ci``.

Two databases of release 1.0 are signed off:

- the tile of record, run 9 (``build/pnr``), built from synthesis with the
  one RTL change after the freeze, six-entry ring receive FIFOs
  (``runs/rtl_freeze.rst``), and the fixes of ``runs/run9_closure.rst``;
- the late change of the bank select (byte address bits 6:4 XOR 9:7),
  built on run 9's routed database by ``make eco``
  (``runs/late_change.rst``) and signed off as ``vpe_tile_eco``.

Their runs of record, ``signoff run signoff/vpe_tile.toml --record``
(``build/signoff/record13``) and ``signoff run signoff/vpe_tile_eco.toml
--record`` (``build/signoff/eco_record13``), at commit d3a38c9 on the
databases that a clean clone at c95f465 had rebuilt byte for byte
(``runs/clean_clone_rebuild.rst``), ended
SIGNOFF PASS with 28 and 29 checks passed and nothing pending, in both
modes at SS, TT and FF. ``runs/signoff.csv`` holds their figures; the
command records no IR drop figure there, so the drop is given below with
its run. The hand-off views of both are early and late Liberty models for
each corner, LEF, GDS, netlist, SPEF and SDC (``doc/handoff.rst``).

The power and IR drop checks had stood open until then: the limits gave a
macro figure of 0 mW, which signoff 1.6d refused ("fakeram_256x64 must be
a macro of the layout, with a power above zero"). The figure was then
removed from the limits, so the power check counts each macro at its
Liberty power alone, about 2.4 mW on the workload. Earlier records
(``full10``, ``full11``, ``eco3``, ``release12``) keep their stand-in
figures, which used 0.001 mW a macro; the sign-off figures agree with them
within the 0.016 mW that this added.

The table below gives the targets against the measured results. The run 9
column comes from ``build/signoff/record13`` and the own checks of ``make
signoff``, the late change column from ``build/signoff/eco_record13`` and
``make eco-signoff`` (``runs/README.rst``); both were found again in the
release clone (``runs/release_1_0.rst``). The grade's column comes from
``build/signoff/grade_record4``, ``make grade-own-checks`` and
``scripts/count_hold_buffers.tcl`` on run g4 (``runs/grade_1ghz.rst``);
its IR drop is at the grade's bump file, offset 0, 0.

================================ =============== ================== ================== ================== ======================================
target                           limit           run 9              late change        grade g4           run
================================ =============== ================== ================== ================== ======================================
multiply-adds a cycle (4-wide)   at least 1.0    1.000              1.000              1.000              sign-off bench, +test=workload
loads, stores, transfers a cycle at least 1.0    1.000              1.000              1.000              sign-off bench, +test=workload
DMA bytes a cycle                at least 16.0   16.000             16.000             16.000             sign-off bench, +test=workload
ring words a cycle               at least 1.0    1.000              1.000              1.000              sign-off bench, +test=ring rate
strided operations, DMA beats    1.0 (change)    0.858, 0.150       1.000, 1.000       1.000, 1.000       sign-off bench, +test=stride
load-to-use latency              at most 6       4                  4                  4                  sign-off bench, +test=isa
row, column, return hop          exactly 1       1, 1, 1            1, 1, 1            1, 1, 1            sign-off bench, +test=ring
bench on RTL and netlists        all pass        pass               pass               pass               sign-off bench and gatesim
line and branch coverage         90% each        99.7%, 99.7%       99.7%, 99.7%       99.7%, 99.7%       sign-off coverage
mutants caught                   26/30, 14/20    30/30, 20/20       30/30, 20/20       30/30, 20/20       sign-off mutants
setup slack, func SS, TT, FF     0 ps            +5.3, +174, +232   +5.3, +174, +232   +6.1, +148, +212   sign-off slack
hold slack, func SS, TT, FF      0 ps            +1.7, +5.5, +5.4   +1.4, +5.5, +5.5   +17.8, +12.2, +5.9 sign-off slack
setup and hold slack, shift      0 ps            +5,259, +1.7       +5,259, +1.4       +5,373, +5.9       sign-off slack
slew, capacitance, port buffers  clean           pass               pass               pass               sign-off electrical
clock-pin slew at TT             at most 60 ps   40.1 ps            40.1 ps            37.9 ps            sign-off clocks
port registers from mean clock   5% or 30 ps     16.8 ps            16.8 ps            12.9 ps            sign-off clocks
IR drop, VDD and VSS             2% each         1.143%, 0.897%     1.143%, 0.897%     1.040%, 1.092%     sign-off ir (estimate)
power at 850 MHz, workload       none            71.60 mW           71.60 mW           84.68 mW, 1 GHz    sign-off power (estimate)
DRC, LVS, routing                clean           pass               pass               pass               sign-off drc, lvs, routing
equivalence, RTL, crossings      proved          pass               pass               pass               sign-off equiv, rtl, crossings
frozen layout of the change      ports to        n/a                pass               n/a                sign-off frozen
                                 placement
die area                         at most 44,200  43,447 um2         43,447 um2         43,447 um2         sign-off placement
cells, placed                    about 75,000    74,664             74,692             75,235             ``make count-cells``, ``make eco-checks``
utilization after routing        none            52.4%              52.4%              52.5%              sign-off placement
SLVT share                       at most 25%     0%                 0%                 1.8%               ``make count-cells``, ``make eco-checks``
die, starting utilization        square, 48%     208.44 um, 48.4%   same               208.44 um          floorplan
scan shift, 8 chains             every flop      11,432             11,432             11,432             ``make scan-shift``, ``make eco-checks``
four-state reset check           no unknown      passed             passed             passed             ``make reset-xcheck``, ``make eco-checks``
clock insertion at SS            at most 450 ps  382.7 ps           382.8 ps           386.2 ps           ``make clock-report``, ``make eco-checks``
register skew at SS, TT, FF      at most 50 ps   35.0, 33.1, 32.6   35.0, 33.2, 32.6   35.3, 33.6, 32.3   ``make clock-report``, ``make eco-checks``
SRAM clock lead, SS, TT, FF      30 to 120 ps    53-91, 41-74,      53-91, 41-74,      57-109, 40-80,     ``make clock-report``, ``make eco-checks``
                                                 36-65              35-65              32-65
bank-select slack at SS          at least 80 ps  117.3 ps           47.9 ps            n/a (G4)           ``runs/late_change.rst``
                                 before change
hold buffers (on scan paths)     none            1,832 (26)         1,832 (26)         1,955 (31)         ``runs/run9_closure.rst``
timing models against flat,      at most 10 ps   +8.4, +6.3         +8.4, +6.3         +3.5, +6.4         ``make view-check``,
most kind on setup, hold         kinder                                                                   ``make eco-view-check``
================================ =============== ================== ================== ================== ======================================

The IR drop is that of the committed bump array, half a pitch in x, the
worst of six offsets judged on run 9 (``runs/grid_offsets.rst``, 1.069% to
1.143% on VDD).

Sign-off's DRC runs the deck on a draw of 89 of the die's 441 windows of
about 10 um (a fifth), so each DRC figure above covers that draw. For the
late change, seven draws (``eco3`` and ``--seed`` 1 to 6,
``build/signoff/eco_drc_seed1`` to ``6``) checked 271 windows together,
all clean, among them 16 of the 17 windows that hold its 58 changed
cells; the one not drawn holds the three spare gates wired in
(``scripts/drc_windows.py``, ``runs/late_change.rst``). For the tile, seven
draws (``record13`` and ``--seed`` 1 to 6, ``build/signoff/drc_seed13_1``
to ``6``) checked 271 windows together, all clean. The router's own
check of the whole die found no violation after each routing session.

Sign-off's own clock figures for run 9 are a latency of 341 ps and a skew
of 35.6 ps (86 ps in run 8). SRAM timing rests on the macro's typical-only
view, so every path through a macro, and the macro part of power and IR
drop, are estimates.

9.2 Open items
--------------

Nothing is pending in sign-off. The items below are open or known.

1. The timing models hold for a top that reads them as
   ``doc/handoff.rst`` says: early and late libraries, a propagated clock
   at the tile's pin, no derate on the tile, and data input edges within
   the models' ``max_transition`` (80, 55 and 40 ps at SS, TT and FF).
   Against flat timing they are at most 8.4 ps kinder on setup and 6.3 ps
   on hold (output groups, FF), and up to 24 ps harsher on input setup,
   from the edge budget.
2. ``runs/signoff.csv`` holds the power figure but no IR drop figure,
   since signoff 1.6d records none; the drop stands in the sign-off
   reports named above.
3. The bare late change cost 98 ps on the load/store bank-select paths,
   above the 55 to 75 ps that the flow's 80 ps margin was set for, because
   the partner register's output is slow and far from the new gate. A slew
   buffer and 27 faster cells brought them back to 47.9 ps at SS
   (``runs/late_change.rst``).
4. The late change's sign-off configuration names the removed and moved
   cells of this build under ``[frozen] except``. A clean clone builds the
   same cells (``runs/release_1_0.rst``), but a change to the flow or the
   patch that gives another database would need them named again.
5. The tree stage levels the register file's gated branches on placement
   estimates, which differ from routed arrivals by about 40 ps, so the ECO
   stage adds the rest of the delay. The SRAM lead also moved by up to
   20 ps from estimate to routing, and bank 1 needed the ECO stage.
6. The scan order script removes a port buffer when a chain's head flop
   changes; the port stage after the ECO rounds puts it back.
7. With all seven other tiles sending to one tile at once, the bench's
   ring rate is 0.821 words a cycle, limited by reservations, not by the
   FIFO. The rate figure takes one sender a stream.
8. DRC is judged on draws of 89 of 441 windows a run: seven draws of the
   tile and seven of the late change covered 271 windows each, so 170
   windows of each were never drawn. For the late change, window 17,7 (three
   spare gates) is among them. Twenty draws of the grade (its run of
   record and ``--seed`` 1 to 19, ``build/signoff/grade_drc_seed1`` to
   ``19``) covered 291 windows, all clean, and the last six added four
   windows between them, so the draws stopped adding windows with 150 of
   the grade's never drawn: 30 of the 261 windows of logic alone, 90 of
   the 150 that a macro covers in part and all 30 that a macro covers
   whole (``runs/release_1_1.rst``, section 6).
9. The 1.0 GHz grade is signed off on run g4 with little room in two
   places: bank 5's SRAM clock leads its registers by 32.3 ps at FF
   against the lower bound of 30, and ``place17495/A`` is 0.8 ps under
   its slew limit at SS. The routed ECO keeps no margin on either, and
   it judges the SRAM lead on late arrivals for the grade, as the clock
   report does, where the tile's ECO judges it on early ones
   (``runs/grade_1ghz.rst``, section 8).
10. The grade has 1,955 hold buffers (31 on scan paths) against run 9's
    1,832 (26). The 123 more lead to the lanes' E1 operand registers
    (+114), the DMA queue's descriptor (+39) and the bundle link (+23),
    while the other port-fed groups fell by 63 (``runs/grade_1ghz.rst``,
    section 11); the count was not brought down.
11. The low-power tile is open: its first build missed hold by 7.0 ps, one
    input slew by 18.9 ps and the own clock limits (skew 66.4 ps against
    50, insertion 463.0 against 450, both at SS), with 4,260 hold buffers.
    No build passes, so no record, view check or hand-off section exists
    for it; the drop at the six offsets and with 2.0 mW a macro was
    judged on the first build only (``runs/low_power.rst``, sections 7
    and 8).

