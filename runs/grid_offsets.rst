=============================================
Power grid for any bump offset
=============================================

.. ===========================================================================
.. grid_offsets.rst : M8 and M9 grid judged at several bump array offsets
.. ===========================================================================

1 Cause
=======

Run 8 dropped 2.41% on VSS and 1.70% on VDD, worst under the low macro of
bank 4. Its M9 straps stood 21.6 um apart for each net in the band and on a
macro-relative 10.8 um pitch over the macros, so VDD and VSS were laid
differently, and a 16 um pad at its array place often covered no strap of
its net. The bump generator therefore moved each bump up to 10.8 um onto a
strap. The tile side (208.44 um) is not a whole number of 50 um pitches, so
a tile k places along a row sees the array shifted by 8.44k um, and no
single snapping serves every tile. The sign-off power check also added
2.0 mW to each macro on top of the 2.3 mW that the macro's Liberty view
already carries.

2 Grid
======

One grid was laid and judged. The M9 straps of each net are 2.0 um wide and
repeat every 10.8 um over the whole core, VDD and VSS interleaved 5.4 um
apart, so every 16 um pad covers a whole strap of its own net wherever the
array falls. M8 straps (1.6 um) repeat every 5.4 um for each net over the
two macro rows and every 10.8 um over the band, since the power check's own
figures put the macro rows at about three times the band's density (each
macro 2.43 mW over 702 um2, the band about 1.2 W/mm2). M9 left the macro
grid. M1 to M7 are unchanged. The grid is in ``flow/scripts/pdn.tcl``.

The grid was judged on the routed database of run 8 with pdngen run again
over it (M1 to M7 come back the same, M8 and M9 follow the new
definition), with ``signoff run --only ir``, each offset in a run and an
output folder of its own. Bumps stand at their array places and are not
moved. The bump files came from ``scripts/bump_sources.tcl`` with
``BUMP_OFFSET``. These runs added 0.001 mW to each macro, because the
sign-off command stops on the specification's figure of 0 (section 4).

3 Results
=========

The table below gives the drop of each rail at each offset, as a fraction
of the pitch in x and y.

============== ========= ========= ========================================
offset x, y    VDD       VSS       worst place
============== ========= ========= ========================================
none           0.930%    0.843%    VDD at 121.1, 41.9 um (low macro row)
0.25, 0.25     0.889%    0.755%    VDD at 121.1, 41.9 um
0.5, 0.5       0.890%    0.785%    VDD at 121.1, 41.9 um
0.75, 0.75     0.843%    0.770%    VDD at 121.1, 41.9 um
0.5, 0         0.921%    0.804%    VDD at 20.1, 166.6 um
0, 0.5         0.837%    0.836%    VDD at 121.1, 41.9 um
============== ========= ========= ========================================

The worst case is no offset, 0.93% on VDD, against the 1.6% aimed at for
room and the 2% limit. Half a pitch in x alone, the worst of the single
directions, gives 0.92%. The committed ``signoff/vpe_tile.bumps.toml`` is
the array with no offset, generated from the grid stage of run 9. With the
grid of run 8, the generator finds the VDD bump at 16.72, 66.72 um over no
strap of its net and stops, which is the failure that the snapping hid.

4 What was not judged
=====================

The figures rest on run 8's placement and activity and on the macros'
typical-only view, so they are estimates. The run of record (run 9) is
judged with the bumps at offset none only. The specification sets the
macro figure of the power check to 0, and signoff 1.6d refuses that value
("fakeram_256x64 must be a macro of the layout, with a power above zero"),
so the power and ir checks of a run with the locked limits cannot run (see
``signoff/pending``).
