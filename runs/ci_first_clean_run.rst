==================================
CI flow from a clean checkout
==================================

.. ===========================================================================
.. ci_first_clean_run.rst : first make flow_ci on a fresh clone
.. ===========================================================================

1 Run
=====

A fresh clone at fa1f7e2 (flow a760d83, register file of 12 entries) ran
``make flow_ci`` with 8 threads on a shared machine. It took 1,217 s, split
as below.

========================================== ========
stage                                      time
========================================== ========
synthesis (ORFS, Yosys and ABC)            3 min 55 s
floorplan, pins, power grid, scan          1 min 2 s
global placement and chain stitching       14 min 27 s
``ci_checks.tcl``                          44 s
``check_floorplan.tcl``                    9 s
========================================== ========

2 Failure
=========

The constraint, macro and supply checks passed::

    ok    the constraints read without a warning
    ok    check_setup is clean
    ok    16 macros checked
    ok    every supply pin is on its net

The floorplan check failed on cells that lay over the macros::

    MISS  place14606 lies within a macro halo
    MISS  _076360_ lies within a macro halo
    check_floorplan: 5 misses

Global placement stops at 10% overflow, so a few cells still overlap fixed
objects until legalization, which the stage after it performs. The check
had held their centres to the macro outlines at every stage.

3 Fix
=====

Before legalization the keep-outs are now judged on what the floorplan
fixes: no row reaches into a macro halo, and a soft blockage covers each
bank channel. Cells are held to the halos and channels only on the placed
database. On the same global placement the check then passed::

    ok    rows keep the macro halos
    ok    every bank channel under a soft blockage
    note  cells are not legalized yet, so their keep-outs are not judged
    check_floorplan: passed

The whole target was not repeated after the fix, since only the check
changed.
