=========================================
Both databases rebuilt from a clean clone
=========================================

.. ===========================================================================
.. clean_clone_rebuild.rst : make, make signoff, make eco and the late
.. change's sign-off from a clean clone at commit c95f465
.. ===========================================================================

1 What was run
==============

The repository was cloned at commit c95f465 into an empty folder, with
``build`` a link to an empty folder and ``HOME`` an empty folder. The
commands below ran in that clone on 15 cores, each stage with its pinned
thread count.

1. ``make``: synthesis to GDS of the tile.
2. Side by side: ``make signoff SIGNOFF_J=4`` (every sign-off check of
   ``signoff/vpe_tile.toml``, then the own checks with their self-tests and
   the views' read-back) and ``make eco`` (the late change on the database
   of step 1).
3. ``signoff run signoff/vpe_tile_eco.toml -j 8``, once ``make eco`` had
   ended.
4. ``make -k eco-checks eco-ir-standin eco-views eco-view-check`` (the
   stand-in target since removed), then
   ``make views``.

Neither configuration was run with ``--release``, which allows nothing
open, nor with ``--record``. The folders named below are the clone's
(``build/signoff/full`` and ``build/signoff/eco_clone``); the runs they
are compared with are those of the project's checkout,
``build/signoff/full11`` (run 9 rebuilt, configuration at cb0fd46) and
``build/signoff/eco3`` (the late change, configuration at 7ba255e).

2 Times
=======

==================================== ============ ==========================
step                                 minutes      note
==================================== ============ ==========================
``make``                             86           synthesis 2.3
``make signoff SIGNOFF_J=4``         86           sign-off run 41, the own
                                                  checks and self-tests 45;
                                                  beside ``make eco``
``make eco``                         51           beside ``make signoff``
sign-off of the late change (-j 8)   33
late change's own checks and views   35           views and their read-back
                                                  included
``make views``                       2            after the rest
==================================== ============ ==========================

3 Results
=========

========================================= ==========================================
compared                                  result
========================================= ==========================================
synthesis netlist                         identical but for the source paths in its
                                          attributes
tile database ``6_final.odb``, DEF,       identical, byte for byte
netlists
tile GDS                                  identical but for the date records of the
                                          library and its 156 cells
late change ``6_final.odb``, DEF, netlist identical, byte for byte
late change GDS                           identical but for the date records of the
                                          library and its 159 cells
late change timing before and after       identical
record of the late change                 identical to the committed one as the
                                          generator of c95f465 writes it
tile sign-off (``build/signoff/full``)    SIGNOFF OPEN, 26 passed, open power and ir;
                                          every figure of ``full11`` again but the
                                          simulation time, and its record check
                                          passed; lock not applicable in
                                          the clone, which has no locked copy of the
                                          limits beside it
tile own checks (``make signoff``)        all passed, each self-test failed on its
                                          bad input; skew 35.0, 33.1, 32.6 ps at SS,
                                          TT and FF, insertion 382.7 ps at SS, scan
                                          shift through 11,432 flops, stand-in
                                          71.62 mW and 1.07% drop (estimates), view
                                          check passed at SS, TT and FF
late change sign-off (``eco_clone``)      SIGNOFF OPEN, 27 passed, open power and
                                          ir; every figure of ``eco3`` again but the
                                          simulation time, and its record check
                                          passed against the figures that ``eco3``
                                          recorded; lock not applicable as above
late change own checks                    count, clock report (skew 35.0, 33.2,
                                          32.6 ps), scan shift through 11,432 flops,
                                          reset check of the patched RTL: passed;
                                          stand-in 71.61 mW, 1.07% VDD, 0.97% VSS,
                                          as in the checkout's run (estimates)
hand-off views of both databases          Liberty, LEF, netlists and SDCs identical;
                                          SPEFs identical but for their date line;
                                          view check the same at SS, TT and FF
========================================= ==========================================

The tile's and the late change's databases therefore follow from the
committed files alone, and the late change's ``[frozen] except`` names the
same cells in a clean clone.

The power and ir rows stood open in these runs because the limits then
gave a macro figure of 0, which the sign-off command refused; the figure
was then removed from the limits, and release 1.0 (``release_1_0.rst``)
rebuilt both databases from a clean clone again with both checks run.

4 Stage stamps on a kept build folder
=====================================

After these runs the clone was brought to commit 1f11126, whose only
changes to the build are the record's new comparison of the two DEFs
(``eco/write_record.py`` and its rule in ``eco/eco.mk``), and every file of
the checkout was touched, as a new checkout would leave them. Then:

- ``make`` ran no stage (0.1 s);
- ``make eco`` ran only the record, whose generator had changed (12 s),
  and the record it wrote equals the committed
  ``runs/late_change_cells.txt``;
- ``make views eco-views`` ran nothing.

So a build folder kept from an earlier checkout is taken up again by
content, and only the stage whose inputs changed runs again.

5 Release bars
==============

Release 1.0 was not made: the power and ir rows of both configurations
stay open (``signoff/pending``). In the project's checkout, on the same
databases, ``signoff run --release`` at commit a11560b ended SIGNOFF FAIL
on those two rows only: ``build/signoff/release12`` (tile, 27 passed) and
``build/signoff/eco_release12`` (late change, 28 passed).
