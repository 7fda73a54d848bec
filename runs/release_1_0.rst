=============================================
Release 1.0
=============================================

.. ===========================================================================
.. release_1_0.rst : both databases rebuilt, signed off and released from a
.. clean clone of commit af65dd7
.. ===========================================================================

1 What was run
==============

Release 1.0 is commit af65dd7. It was cloned into an empty folder, with
``build`` a link to an empty folder and ``HOME`` an empty folder, and the
commands below ran in that clone on 15 cores, each with its pinned thread
count. The folders named in this record are the clone's.

1. ``make``: synthesis to GDS of the tile.
2. Side by side: ``make signoff SIGNOFF_J=6`` (every sign-off check of
   ``signoff/vpe_tile.toml``, then the own checks with their self-tests,
   the views' read-back among them) and ``make eco eco-signoff
   SIGNOFF_J=6`` (the late change on the database of step 1, every
   sign-off check of ``signoff/vpe_tile_eco.toml``, its own checks and the
   read-back of its views).
3. ``make views eco-views``.
4. Side by side: ``signoff run signoff/vpe_tile.toml --release -j 7 --out
   build/signoff/release13`` and ``signoff run signoff/vpe_tile_eco.toml
   --release -j 7 --out build/signoff/eco_release13``.

``signoff/pending`` is empty at af65dd7. The limits are the
specification's, with no macro figure in the power check. The lock check
is not applicable in a clone, which has no locked copy of the limits
beside it; in the project's checkout it passed in both runs of record
(``build/signoff/record13``, ``eco_record13``).

2 Times
=======

The clone started at 22:58 UTC. Steps 2 and 4 ran two commands side by
side; the minutes are each command's own.

============================================== ======== =====================================
command                                        minutes  note
============================================== ======== =====================================
``make``                                       63       synthesis to GDS
``make signoff SIGNOFF_J=6``                   56       sign-off run 27, own checks and
                                                        self-tests 30, views built for the
                                                        read-back among them
``make eco eco-signoff SIGNOFF_J=6``           84       ``make eco`` 36, sign-off run 30,
                                                        own checks, views and read-back 18
``make views eco-views``                       3        the mode SDCs, the rest was built
tile release run (``--release -j 7``)          27
late change release run (``--release -j 7``)   29
============================================== ======== =====================================

From the clone to both releases took 178 minutes.

3 Verdicts
==========

================================================ ==========================================
run (clone's ``build/signoff``)                  verdict
================================================ ==========================================
``full`` (``make signoff``, tile)                SIGNOFF PASS, 28 passed, record 24 of 24;
                                                 not applicable: lock, frozen, antenna,
                                                 rebuilt, levels, faults
``eco_full`` (``make eco-signoff``)              SIGNOFF PASS, 29 passed, record 24 of 24;
                                                 not applicable: lock, antenna, rebuilt,
                                                 levels, faults
``release13`` (tile, ``--release``)              SIGNOFF PASS, 28 passed, release bars met
``eco_release13`` (late change, ``--release``)   SIGNOFF PASS, 29 passed, release bars met
tile own checks (``make signoff``)               all passed, each self-test failed on its
                                                 bad input
late change own checks (``make eco-signoff``)    all passed
view read-back, both databases                   passed at SS, TT and FF, no finding; the
                                                 self-test on the former model failed with
                                                 77 findings
================================================ ==========================================

Each release run's last line::

    SIGNOFF PASS vpe_tile: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS vpe_tile_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

Both record checks compared the run's figures with ``runs/signoff.csv`` of
the runs of record and passed, 24 of 24 items each.

4 The databases against the checkout's
======================================

The clone's databases and views were compared with those of the project's
checkout, on which the runs of record ran.

========================================= ==========================================
compared                                  result
========================================= ==========================================
tile and late change: 6_final.odb, DEF,   identical
netlists
tile and late change: GDS                 the same records but the dates of BGNLIB
                                          and BGNSTR (157 and 160 records)
synthesis netlists, tile and late change  identical but for the source paths in
                                          their attributes
views of both: early and late Liberty at  identical
SS, TT and FF, LEF, netlist, mode SDCs
views of both: SPEF at SS, TT and FF      identical but for the date line
late change record                        ``runs/late_change_cells.txt`` written
(``runs/late_change_cells.txt``)          again by ``make eco``, unchanged
========================================= ==========================================

5 Figures against the targets
=============================

Each figure is from the clone's runs: sign-off from ``release13`` and
``eco_release13`` (``full`` and ``eco_full`` gave the same), own checks
from ``make signoff`` and ``make eco-signoff``. The SRAM's typical-only
view makes power, drop and macro paths estimates.

================================ =============== ================== ==================
target                           limit           tile (run 9)       late change
================================ =============== ================== ==================
multiply-adds a cycle            at least 1.0    1.000              1.000
loads, stores, transfers a cycle at least 1.0    1.000              1.000
DMA bytes a cycle                at least 16.0   16.000             16.000
ring words a cycle               at least 1.0    1.000              1.000
strided operations, DMA beats    1.0 (change)    0.858, 0.150       1.000, 1.000
load-to-use latency              at most 6       4                  4
row, column, return hop          exactly 1       1, 1, 1            1, 1, 1
setup slack, func SS, TT, FF     0 ps            +5.3, +174, +232   +5.3, +174, +232
hold slack, func SS, TT, FF      0 ps            +1.7, +5.5, +5.4   +1.4, +5.5, +5.5
setup slack, shift SS            0 ps            +5,259             +5,259
IR drop, VDD and VSS             2% each         1.143%, 0.897%     1.143%, 0.897%
power, workload at 850 MHz       none            71.60 mW           71.60 mW
port registers from mean clock   5% or 30 ps     16.8 ps            16.8 ps
clock-pin slew at TT             at most 60 ps   40.1 ps            40.1 ps
DRC, LVS, routing, electrical    clean           pass               pass
equivalence, RTL, crossings      proved          pass               pass
frozen layout of the change      ports to        n/a                pass
                                 placement
die area                         at most 44,200  43,447 um2         43,447 um2
cells, placed                    about 75,000    74,664             74,692
SLVT share                       at most 25%     0%                 0%
clock insertion at SS            at most 450 ps  382.7 ps           382.8 ps
register skew at SS, TT, FF      at most 50 ps   35.0, 33.1, 32.6   35.0, 33.2, 32.6
SRAM clock lead, SS, TT, FF      30 to 120 ps    53-91, 41-74,      53-91, 41-74,
                                                 36-65              35-65
scan shift, 8 chains             every flop      11,432             11,432
four-state reset check           no unknown      passed             passed
timing models against flat       at most 10 ps   +8.4 setup,        +8.4 setup,
                                 kinder          +6.3 hold          +6.3 hold
================================ =============== ================== ==================

6 What stays open
=================

- The timing models hold for a top that reads them as ``doc/handoff.rst``
  section 2 says. Against flat timing they are at most 8.4 ps kinder on
  setup and 6.3 ps on hold (output groups, FF), within the 10 ps that the
  view check allows, and up to 24 ps harsher on input setup from the input
  edge budget (``runs/view_models.rst``).
- ``runs/signoff.csv`` holds power but no IR drop figure: signoff 1.6d
  records none, and a goal with no bound on ``ir_drop_pct`` is computed
  but not recorded either. The drop stands in the reports named here.
- With all seven other tiles sending to one tile at once, the bench's ring
  rate is 0.821 words a cycle, limited by reservations; the rate target
  takes one sender a stream.
- The scan-order script drops a port buffer when a chain's head flop
  changes, and the port stage after the ECO rounds restores it.
- The tree stage levels the register file's gated branches on placement
  estimates, about 40 ps from the routed arrivals, and the ECO stage adds
  the rest.
- The bare late change cost 98 ps on the bank-select paths against the
  55 to 75 ps that the 80 ps margin was set for; repair brought them to
  47.9 ps at SS.
- ``[frozen] except`` names cells of this build. The clone built the same
  cells, but another database would need them named again.
- DRC rests on draws of 89 of 441 windows a run (seven draws of each
  database, 271 windows each, all clean; 170 windows of each never
  drawn). The
  SRAM's typical-only view makes every path through a macro, the macro
  part of power and the drop estimates.
