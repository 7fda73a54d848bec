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
limits then gave a macro figure of 0, which the sign-off command refused
(section 5).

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

The worst case of run 8's database is no offset, 0.93% on VDD, against the
1.6% aimed at for room and the 2% limit. Half a pitch in x alone, the worst
of the single directions, gives 0.92%. With the grid of run 8, the
generator finds the VDD bump at 16.72, 66.72 um over no strap of its net and
stops, which is the failure that the snapping hid.

4 Database of record
====================

The same six offsets were judged again on the database of record (run 9,
``build/pnr``), with the limits as they now stand: the power check counts
each macro at its Liberty power alone, with no figure added. Each offset
ran ``signoff run --only ir`` in an output folder of its own, with a bump
file from ``scripts/bump_sources.tcl`` at that offset (``BUMP_OFFSET``);
the row with no offset comes from ``--only power,ir``
(``build/signoff/pwr13``), which gave 71.60 mW on the workload.

============== ========= ========= ============================================ ==================================
offset x, y    VDD       VSS       worst places (VDD; VSS)                      run
============== ========= ========= ============================================ ==================================
none           1.069%    0.965%    120.6, 166.6 um; 121.0, 37.3 um              ``build/signoff/pwr13``
0.25, 0.25     1.132%    0.915%    120.6, 166.6 um; 120.7, 171.7 um             ``build/signoff/offset13_0p25_0p25``
0.5, 0.5       1.106%    0.856%    120.6, 166.6 um; 121.0, 37.3 um              ``build/signoff/offset13_0p5_0p5``
0.75, 0.75     1.092%    0.935%    120.6, 166.6 um; 120.7, 171.7 um             ``build/signoff/offset13_0p75_0p75``
0.5, 0         1.143%    0.897%    120.6, 166.6 um; 120.7, 171.7 um             ``build/signoff/offset13_0p5_0``
0, 0.5         1.135%    1.001%    120.6, 166.6 um; 120.7, 171.7 um             ``build/signoff/offset13_0_0p5``
============== ========= ========= ============================================ ==================================

The worst is half a pitch in x alone, 1.143% on VDD, against the 2% limit.
The worst VDD place is the same at every offset, in the band above the high
macro row, so the array's place moves the figure by 0.07 points only. The
committed ``signoff/vpe_tile.bumps.toml`` is therefore the array at offset
0.5, 0, generated from the grid stage of run 9 (``make bumps``, whose
``BUMP_OFFSET`` now defaults to ``0.5 0``), and ``make check-bumps`` holds
the file to that array. Both sign-off configurations include it, so the
late change is judged at the same offset.

These figures are Run 9's database and the workload's activity at TT. The
macro part rests on the SRAM's typical-only view, so they are estimates.

5 What was not judged
=====================

Run 8's figures (section 3) ran before the limits dropped their macro
figure: the specification then set it to 0, which the sign-off command
refused ("fakeram_256x64 must be a macro of the layout, with a power above
zero"), so those runs added 0.001 mW to each macro in its place. The
limits have since removed the figure. Offsets other than these six were not
judged.
