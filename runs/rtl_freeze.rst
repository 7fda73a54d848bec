==========
RTL freeze
==========

.. ===========================================================================
.. rtl_freeze.rst : the frozen RTL and the sizes that follow from it
.. ===========================================================================

The RTL is frozen at commit 054ae06, the last commit that changed ``rtl/``.
The first routed tile (runs 6 and 7) and both of its sign-off runs were
built from it. The runs called for no RTL change: every failure they showed
was mended in the flow, or stays open in ``signoff/pending`` with a cause
outside the RTL. From here on, an RTL change needs a reason from a report,
a review or a failing test, and goes through ``eco/`` once the tile is
signed off.

The frozen design has the figures below.

================================ ==================== =====================================
quantity                         value                source
================================ ==================== =====================================
register-file entries            12                   ``rtl/vpe_tile.sv`` (``ENTRIES``)
synthesized cells                68,857               ORFS ``synth_stat.txt``, run 3
synthesized cells, sign-off      69,046               ``synth_cells``, sign-off of run 6
placed cells before the tree     69,376               ``scripts/count_cells.tcl``, run 5
placed cells, final              76,083               ``make count-cells``, run 7
die                              208.44 x 208.44 um   floorplan, run 3
core                             204.12 x 204.12 um   floorplan, run 3
starting utilization             47.7% (target 48%)   floorplan, run 3
================================ ==================== =====================================

The die and core follow from 48% starting utilization over the synthesized
cell area and the 16 macros, rounded to whole rows (``doc/spec.rst`` section
7.3). Coverage of lines and branches has run in CI since the first landing
of the bench, and stays there.
