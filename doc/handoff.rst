==============================
vpe_tile hand-off views
==============================

.. ===========================================================================
.. handoff.rst : views of the routed tile for the level above
.. ===========================================================================

1 Views
=======

``make views`` writes the views of the final database (``build/pnr``) to
``build/views``. Each timing model comes from an OpenROAD session that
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
``vpe_tile_tt.lib``            timing model at TT
``vpe_tile_ff.lib``            timing model at FF
``vpe_tile.v``                 netlist of the final database
``vpe_tile.spef``              extracted parasitics; ASAP7 has one set of
                               RC rules, so the one file serves every corner
``vpe_tile.sdc``               the functional mode's constraints as written
                               by the SS session
============================== =============================================

The timing models are written from the functional mode's constraints with
the driving cell removed (the model would otherwise count it into every
arc, the clock's included) and ideal drive on the inputs. The SDC of the
shift mode is ``flow/sdc/vpe_tile.sdc`` with ``SIGNOFF_MODE=shift``.

2 What the views assume
=======================

Port budgets are input and output delays against the mean clock arrival at
the tile's registers (specification section 8.1). The top must deliver the
clock so that its registers at the tile's ports see the tile's mean
register arrival, which was 293.1 ps at SS, 224.3 ps at TT and 184.8 ps at
FF in the view check of run 9. The ring, return channel
and network ports abut: a tile's west (north) edge meets its neighbour's
east (south) edge pin for pin, with the same offsets along the edge, and
an output path takes at most the neighbour's input budget.

The SRAM macro has a typical view only, so every path through a macro, the
macro part of power and the drop over the macro rows are estimates. The
grid was judged against the chip's bump array on a 50 um pitch for each
rail at offsets of none, a quarter, a half and three quarters of a pitch
(``runs/grid_offsets.rst``); a tile at any place in a row sees one of
these.

3 Read-back
===========

``make view-check`` reads the views back as a level above would: a small
top (``tests/cases/view_wrapper.v``) registers every port group of the tile,
and ``scripts/view_check.tcl`` times it once with the tile's Liberty model
and once flat, with the tile's netlist and SPEF, at SS, TT and FF. It fails
when the model hides a hold miss (a model hold slack more than 5 ps better
than a flat one under 20 ps) and on any path that is unconstrained,
unannotated or missing. On run 9 it passed at every corner, but the models
are optimistic: setup by 10 to 130 ps and hold by 20 to 110 ps, most on
output hold, since OpenROAD's timing model has no early clock-to-output
arc and leaves derates out. The flat hold slack of every port group stays
at 20 ps or more at FF (``row_wrap_out``, 20.3 ps), so no miss is hidden,
but a top should close its port paths flat, not on the models.

4 Rebuilding
============

``make`` rebuilds the tile's database from a clean checkout, each stage
running again only when the content of its inputs changes, and
``make views`` the views from it.
