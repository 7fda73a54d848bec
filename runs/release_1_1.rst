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
