==============================
vpe_tile hand-off views
==============================

.. ===========================================================================
.. handoff.rst : views of the routed tile for the level above
.. ===========================================================================

1 Views
=======

Two databases are handed off: the tile of record (run 9, ``build/pnr``)
and the late change of the bank select built on it (``build/eco/pnr``).
Neither is signed off while the power and IR drop checks stay open
(README section 2).
``make views`` writes the tile's views to ``build/views`` and
``make eco-views`` those of the late change to ``build/eco/views``, with the
same file names. Each timing model comes from an OpenROAD session that
loads only its own corner's Liberty, since a session with several corners
gives the fast model the slow corner's clock-to-output. The views are
listed below.

============================== =============================================
view                           contents
============================== =============================================
``vpe_tile.gds``               the final layout with fill; the SRAM macros
                               are empty cells (the kit has no layout)
``vpe_tile.lef``               abstract: outline, pins, obstructions of M1
                               to M7, supply pins on the M9 straps
``vpe_tile_ss.lib``            timing model at SS, 0.63 V, 100 C
``vpe_tile_tt.lib``            timing model at TT, 0.70 V, 25 C
``vpe_tile_ff.lib``            timing model at FF, 0.77 V, 0 C
``vpe_tile.v``                 netlist of the final database
``vpe_tile_ss.spef``           extracted parasitics of the SS session
``vpe_tile_tt.spef``           extracted parasitics of the TT session
``vpe_tile_ff.spef``           extracted parasitics of the FF session
``vpe_tile_func.sdc``          constraints of the functional mode
``vpe_tile_shift.sdc``         constraints of the scan shift mode
============================== =============================================

ASAP7 has one set of RC rules, so the three SPEF files hold the same
parasitics, as sign-off's own extraction does at its three corners. They
carry the platform's via resistances, which the technology LEF lacks. The
SDC of each mode is written by an SS session after the SPEF is read, so its
port budgets are numbers counted from the extracted mean clock arrival, and
it keeps the driving cells that sign-off uses. The timing models are
written from the functional mode's constraints with the driving cell
removed (the model would otherwise count it into every arc, the clock's
included) and ideal drive on the inputs.

2 What the views assume
=======================

Port budgets are input and output delays against the mean clock arrival at
the tile's registers (specification section 8.1). The top must deliver the
clock so that its registers at the tile's ports see the tile's mean
register arrival, which is given below from the view check of each
database (section 3).

============== ============ ============ ============
database       SS ps        TT ps        FF ps
============== ============ ============ ============
tile (run 9)   293.1        224.3        184.8
late change    293.3        224.4        184.9
============== ============ ============ ============

The ring, return channel and network ports abut: a tile's west (north) edge
meets its neighbour's east (south) edge pin for pin, with the same offsets
along the edge, and an output path takes at most the neighbour's input
budget. The late change keeps the outline, pins and clock tree of the tile,
so the two databases abut alike.

The SRAM macro has a typical view only, so every path through a macro, the
macro part of power and the drop over the macro rows are estimates. The
grid was judged against the chip's bump array on a 50 um pitch for each
rail at offsets of none, a quarter, a half and three quarters of a pitch
(``runs/grid_offsets.rst``); a tile at any place in a row sees one of
these.

3 Read-back
===========

``make view-check`` and ``make eco-view-check`` read the views back as a
level above would: a small top (``tests/cases/view_wrapper.v``) registers
every port group of the tile, and ``scripts/view_check.tcl`` times it once
with the tile's Liberty model and once flat, with the tile's netlist and
SPEF, at SS, TT and FF. The check fails when the model hides a hold miss (a
model hold slack more than 5 ps better than a flat one under 20 ps) and on
any path that is unconstrained, unannotated or missing. Its results at
commit ac348f1 (``build/view_check`` and ``build/eco/view_check``), as
the spread over port groups and corners, are below.

============== ========== ================== ================== ========================
database       verdict    setup optimism ps  hold optimism ps   least flat hold at FF
============== ========== ================== ================== ========================
tile (run 9)   pass       10 to 132          20 to 109          20.3 (``row_wrap_out``)
late change    pass       10 to 132          20 to 109          20.3 (``row_wrap_out``)
============== ========== ================== ================== ========================

The models are optimistic, most on output hold, since OpenROAD's timing
model has no early clock-to-output arc and leaves derates out. No view
hides a hold miss, but a top should close its port paths flat, not on the
models.

4 Rebuilding
============

``make`` rebuilds the tile's database from a clean checkout, each stage
running again only when the content of its inputs changes, and ``make
views`` its views. ``make eco`` then builds the late change from that
database and ``make eco-views`` its views. The late change's stages, as
the flow's, run again only when the content of their inputs changes
(stamps in ``build/eco/stamps``). From a clean clone at commit c95f465,
``make`` took 86 minutes on 15 cores and ``make eco`` 51, and both
databases and their views came out the same as those described here
(``runs/clean_clone_rebuild.rst``).
