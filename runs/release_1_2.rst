=============================================
Release 1.2
=============================================

.. ===========================================================================
.. release_1_2.rst : the repaired tile, late change and grade built,
.. signed off and released from one clean clone
.. ===========================================================================

1 What was run
==============

Release 1.2 is commit 191201a: the tile, the late change and the 1.0 GHz
grade with the repaired ring tap, ``scan_en`` timed in the shift mode, and
the early timing models' near input capacitance (``runs/ring_repair.rst``).
The repository was cloned at acee7be into an empty folder, with ``build``
a link to an empty folder and ``HOME`` an empty folder, on one machine of
15 cores and 47 GB, and every command ran in that clone with its pinned
thread count. The clone was brought forward to 191201a, which changes
``flow/scripts/views.tcl`` and documents only, while the two builds of
step 1 were routing and before any view was written. The folders named
in this record are the clone's.

1. Side by side: ``make`` (synthesis to GDS of the tile) and ``make
   grade``.
2. Side by side: ``make eco`` and ``signoff run signoff/vpe_tile.toml
   --release -j 5 --out build/signoff/release16``.
3. ``signoff run signoff/vpe_tile_1ghz.toml --release -j 5 --out
   build/signoff/grade_release16`` and ``signoff run
   signoff/vpe_tile_eco.toml --release -j 5 --out
   build/signoff/eco_release16``, with ``make -k own-checks`` beside them.
4. Side by side: ``make -k grade-own-checks`` and ``make -k eco-checks
   eco-view-check``, then ``make views eco-views grade-views``.

The release runs are full sign-off runs, so ``make signoff``, ``make
eco-signoff`` and ``make grade-signoff``, which run the same checks
without ``--release`` and then the own checks, were not run: the own
checks ran by their own targets. ``signoff/pending`` is empty at 191201a.
The lock check is not applicable in a clone, which has no locked copy of
the limits beside it; in the project's checkout it passed.

2 Times
=======

Commands ran side by side, so the minutes are each command's own and
include waiting on the others.

========================================= ======== =======================================
command                                   minutes  note
========================================= ======== =======================================
``make``                                  105      21:47 to 23:32, beside ``make grade``
``make grade``                            110      21:47 to 23:37
``make eco``                              27       23:41 to 00:08
tile release run                          33       23:41 to 00:14
grade release run                         35       00:07 to 00:42
late change release run                   31       00:18 to 00:49
``make -k own-checks``                    34       00:18 to 00:52, views included
``make -k grade-own-checks``              33       00:48 to 01:21, views included
``make -k eco-checks eco-view-check``     22       00:55 to 01:17, views included
``make views eco-views grade-views``      5        01:17 to 01:22, the SDCs and GDS
========================================= ======== =======================================

3 Verdicts
==========

================================================ ==========================================
run (clone's ``build/signoff``)                  verdict
================================================ ==========================================
``release16`` (tile, ``--release``)              SIGNOFF PASS, 28 passed, record 24 of 24
``eco_release16`` (late change, ``--release``)   SIGNOFF PASS, 29 passed, record 24 of 24
``grade_release16`` (grade, ``--release``)       SIGNOFF PASS, 28 passed, record 24 of 24
own checks of the tile, the late change and the  all passed, each self-test failed on its
grade                                            bad input; views read back at SS, TT and
                                                 FF with no finding
================================================ ==========================================

Not applicable in each: lock, antenna, rebuilt, levels and faults, and
frozen on the tile and the grade. The record checks compared each run's
figures with the rows of ``runs/signoff.csv`` written by the runs of
record on the databases rebuilt at 215ee63 (``build/signoff/record_mend2``,
``eco_record_mend`` and ``grade_record_mend2`` in the project's
checkout). Every figure of the three reports equals that of its run of
record but the bench's simulation time: setup slack +3.8 ps at SS on the
tile and the grade and +4.0 ps on the late change, hold +5.0, +5.3 and
+4.5 ps at the worst corner, 71.45, 71.45 and 84.80 mW on the workload and
1.066, 1.066 and 1.364% of drop on VDD (estimates, from the SRAM's typical
view).

The own checks gave the figures of their runs on the checkout's
databases: register skew 29.1, 32.7 and 34.7 ps at SS, TT and FF on the
tile, 29.2, 32.8 and 34.8 ps on the late change and 29.8, 27.9 and 26.9 ps
on the grade, insertion 402.1 ps at SS on the tile and 388.1 ps on the
grade, 75,151, 75,178 and 76,031 placed cells, and scan shift through
11,440 flops in 8 chains on each. The clone's work took 217 minutes, from
the clone to the last view.

4 The databases against the runs of record
==========================================

The clone's databases and views were compared with those of the
project's checkout, from which the README's figures come. Files were
compared by md5, the GDS files by ``scripts/compare_gds.py``, which sets
aside the dates of BGNLIB and BGNSTR records and fails on any other
difference, and the synthesized netlists with the source paths of their
attributes set aside.

========================================= ==========================================
compared                                  result
========================================= ==========================================
tile: ``3_place.odb``, ``4_cts.odb``,     identical
``5_grt.odb``, ``5_route.odb``,
``6_final.odb``
tile: GDS                                 16,402,634 records, the same but for the
                                          dates of 157 (BGNLIB, BGNSTR)
tile: synthesized netlist                 identical but for the source paths in
                                          its attributes
late change: ``6_final.odb``              identical
late change record                        ``runs/late_change_cells.txt`` written
(``runs/late_change_cells.txt``)          again by ``make eco``, identical to the
                                          committed file
grade: ``3_place.odb``, ``4_cts.odb``,    identical
``5_route.odb``, ``6_final.odb``
grade: GDS                                16,408,454 records, the same but for the
                                          dates of 170 (BGNLIB, BGNSTR)
grade: synthesized netlist                identical but for the source paths in
                                          its attributes
views of all three: early and late        identical
Liberty at SS, TT and FF, LEF, netlist,
mode SDCs
views of all three: SPEF at SS, TT and    identical but for the date line
FF
========================================= ==========================================

5 DRC draws
===========

Sign-off's DRC runs the deck on a draw of 89 window clips of the die's
441 windows, and a run without ``--seed`` draws the same windows each
time: the release runs drew those of the runs of record. Draws with
``--seed`` ran on the checkout's databases, which are those of the
release, each ``signoff run CONFIG --only drc --seed N -j 2`` with its
own ``--out`` (about 31 minutes each, four to five side by side), and
``scripts/drc_windows.py`` counted the windows drawn together with the
run of record:

=============== ====================================== ======= ============
database        runs (checkout's ``build/signoff``)    drawn   never drawn
=============== ====================================== ======= ============
tile            ``record_mend2``, ``drc_mend_seed1``   260     181
                to ``drc_mend_seed5``
late change     ``eco_record_mend``,                   153     288
                ``drc_mend_eco_seed1``
grade           ``grade_record_mend2``,                231     210
                ``drc_mend_grade_seed1`` to
                ``drc_mend_grade_seed4``
=============== ====================================== ======= ============

Every draw passed. By the SRAM macros' cover of each window
(``--macro-lef``), the tile's draws took 220 of the 261 windows without a
macro, 40 of the 150 partly covered and none of the 30 covered whole, and
the grade's 197, 34 and none. The late change's 27 added cells and 4
spares lie in 9 windows, of which the two draws took 8; window 17,9, with
8 added cells of the bank select, was never drawn. The windows not drawn
were never checked by the deck; the router's own check of the whole die
found no violation after each routing session.

6 What stays open
=================

The README's open items stand. In particular, DRC rests on the draws of
section 5, and the bump offsets of ``runs/grid_offsets.rst`` were not
judged on these databases. ``.ci/run`` passed in 878 s from a clean clone
of e2b1c42 with an empty HOME and an environment of PATH and
``PYTHON_EXE`` only, beside the last four DRC draws.
