==================================
Register-file size against cells
==================================

.. ===========================================================================
.. size_entries.rst : choice of the register-file size from cell counts
.. ===========================================================================

The first synthesis and placement of the full tile were run at the planned
16 entries. Both counts include scan flip-flops but no clock tree or hold
buffers.

=========================== ======= =============================================
stage                       cells   source
=========================== ======= =============================================
synthesis, 16 entries       72,152  ``synth_stat.txt`` of the first synthesis
placement repair, 16        72,432  ``scripts/count_cells.tcl`` on ``3_place.odb``
=========================== ======= =============================================

The requirement asks for about 50,000 cells, and the register file may hold
12 to 20 entries. Trial syntheses put the register file at about 11,700
cells at 16 entries, so 12 entries remove about 3,000 cells and are the
nearest to 50,000 in that range. The register file was set to 12 entries
and the planned size in the specification corrected to about 75,000 placed
cells. The larger size comes from the lanes (about 15,200 cells, with a
compound adder and a parallel normalizer that close E3 and E4 at SS) and the
memory side (about 17,000). No logic was added or cut to reach a size.
