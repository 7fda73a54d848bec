==============================
vpe_tile hand-off views
==============================

.. ===========================================================================
.. handoff.rst : views of the routed tile for the level above
.. ===========================================================================

1 Views
=======

Two databases are handed off, both built with the ring tap of interface
6.4: the tile (``build/pnr``) and the late change of the bank select built
on it (``build/eco/pnr``). The head builds them with the kept reservation
of interface 6.4 (``runs/ring_rate.rst``). Release 1.2's (commit 191201a,
``runs/release_1_2.rst``) are built from a checkout of that commit. The 1.0 GHz grade's are described in section 6.
``make views`` writes the tile's views to ``build/views`` and
``make eco-views`` those of the late change to ``build/eco/views``, with the
same file names. Each corner's timing models come from an OpenROAD session
that loads only its own corner's Liberty, since a session with several
corners gives the fast model the slow corner's clock-to-output. The views
are listed below.

================================ =============================================
view                             contents
================================ =============================================
``vpe_tile.gds``                 the final layout with fill; the SRAM macros
                                 are empty cells (the kit has no layout)
``vpe_tile.lef``                 abstract: outline, pins, obstructions of M1
                                 to M7, supply pins on the M9 straps
``vpe_tile_ss_late.lib``         late timing model at SS, 0.63 V, 100 C
``vpe_tile_ss_early.lib``        early timing model at SS
``vpe_tile_tt_late.lib``         late timing model at TT, 0.70 V, 25 C
``vpe_tile_tt_early.lib``        early timing model at TT
``vpe_tile_ff_late.lib``         late timing model at FF, 0.77 V, 0 C
``vpe_tile_ff_early.lib``        early timing model at FF
``vpe_tile.v``                   netlist of the final database
``vpe_tile_ss.spef``             extracted parasitics of the SS session
``vpe_tile_tt.spef``             extracted parasitics of the TT session
``vpe_tile_ff.spef``             extracted parasitics of the FF session
``vpe_tile_func.sdc``            constraints of the functional mode
``vpe_tile_shift.sdc``           constraints of the scan shift mode, with
                                 ``scan_en`` free
================================ =============================================

ASAP7 has one set of RC rules, so the three SPEF files hold the same
parasitics, as sign-off's own extraction does at its three corners. They
carry the platform's via resistances, which the technology LEF lacks. The
SDC of each mode is written by an SS session after the SPEF is read, so its
port budgets are numbers counted from the extracted mean clock arrival, and
it keeps the driving cells that sign-off uses.

2 Timing models
===============

2.1 How they are made
---------------------

``flow/scripts/views.tcl`` times the routed tile at one corner with the
functional mode's constraints, its derates included (0.95 early and 1.05
late on cells and nets, 0.90 and 1.10 on the SRAM macros), and without the
driving cell, the output load and the port budgets. Each input arrives at
time 0 and each output is required at time 0 and at one period, against
the clock edge at the ``clk`` pin, with no uncertainty. The slack at each
port then gives its arcs:

- an input's setup arc is the period less its setup slack, and its hold arc
  its hold slack negated, for a rising and for a falling input;
- an output's late clock-to-output arc is the period less its setup slack,
  and its early arc its hold slack, at no external load.

OpenSTA's ``write_timing_model`` gives the frame of both libraries: the
ports, their capacitances, and each output's table along the load axis of
its driving cell. Its own arcs are replaced, since it sets the derates
aside and keeps one set of late arcs for both checks. Each output's table
keeps the frame's load term, scaled by the late or early derate, on top of
the derated arrival at no external load.

The slower the edge at a data input, the slower the first gate inside the
tile. The late arcs are timed with an input transition of 80, 55 and 40 ps
at SS, TT and FF, above the 78, 50 and 34 ps that the constraints' driving
cell (BUFx4_ASAP7_75t_R) gives into the tile's largest input load, and the
early arcs with a sharp edge. Each data input of both libraries carries
that figure as its ``max_transition``, so the top's slew check holds its
drivers to it.

Some data inputs reach their first gate far inside the tile. The column
ring's inputs, for example, enter at the north edge and run up to 140 um
to their input buffers, with up to 38 fF on the net. The net's resistance
shields most of that capacitance from the top's driver. A lumped pin
capacitance makes the driver slower than flat timing has it, so a hold
check read with the total would be kinder than flat. The early libraries
therefore give each data input the near capacitance of its net's pi model
(the capacitance at the driver's end, at most 8.5 fF), which is the least
that any driver sees. The late libraries give the total, which is the
most.

The functional mode holds ``scan_en`` low, which leaves the scan ports
without arcs, so the view sessions free it again. The models then carry
setup and hold arcs of ``scan_en`` (to the scan flops and the clock gates'
test enables) and of ``scan_in``, and clock-to-output arcs of ``scan_out``,
and a top times them in its shift mode with ``vpe_tile_shift.sdc``, in which
``scan_en`` is free against its 4,000 ps budget.

OpenSTA subtracts a model's clock tree path from the clock's arrival at the
model's clock pin on every arc, with an ideal and with a propagated clock,
and a tree builder balances the pin by it. Both libraries give one clock
tree path, the tile's mean register arrival at that corner (the table in
section 3), and every arc adds it back, so that each arc counts from the
clock at the ``clk`` pin.

2.2 How the top reads them
--------------------------

The top reads, for each corner in a session of its own::

  read_liberty -max vpe_tile_ss_late.lib
  read_liberty -min vpe_tile_ss_early.lib

and times the tile's ``clk`` pin with its propagated clock. The models
carry the tile's derates, so the top derates its own cells only, and sets
the tile's to 1.0::

  set_timing_derate -early 1.0 -cell_delay [get_lib_cells */vpe_tile]
  set_timing_derate -late  1.0 -cell_delay [get_lib_cells */vpe_tile]

The top's drivers of the tile's data inputs must keep their edge at the pin
within the ``max_transition`` of the models (80, 55 and 40 ps). With an
ideal clock, the latency set at the tile's pin is taken as that of the
tile's registers, as OpenSTA does for a model with a clock tree path; a top
signs off with the propagated clock only.

3 What the views assume
=======================

Port budgets are input and output delays against the mean clock arrival at
the tile's registers (specification section 8.1). The top must deliver the
clock so that its registers at the tile's ports see the tile's mean
register arrival, which is given below from the view session of each
database and is also each model's clock tree path.

============== ============ ============ ============
database       SS ps        TT ps        FF ps
============== ============ ============ ============
tile           308.3        238.9        199.3
late change    308.3        239.0        199.3
grade          297.1        228.2        189.2
============== ============ ============ ============

The ring, return channel and network ports abut: a tile's west (north) edge
meets its neighbour's east (south) edge pin for pin, with the same offsets
along the edge, and an output path takes at most the neighbour's input
budget. The late change keeps the outline, pins and clock tree of the tile,
so the two databases abut alike.

The SRAM macro has a typical view only, so every path through a macro, the
macro part of power and the drop over the macro rows are estimates. The
grid was judged against the chip's bump array on a 50 um pitch for each
rail at offsets of none, a quarter, a half and three quarters of a pitch,
and half a pitch in x or y alone (``runs/grid_offsets.rst``); a tile at any
place in a row sees one of these, and sign-off judges the worst of them.

4 Read-back
===========

``make view-check`` and ``make eco-view-check`` read the views back as a
level above would: a small top (``tests/cases/view_wrapper.v``) registers
every port group of the tile, each launch register driving its tile input
through the constraints' driving cell, and ``scripts/view_check.tcl`` times
it once with the tile's early and late models, read as in section 2.2, and
once flat, with the tile's netlist and SPEF and the tile's derates, at SS,
TT and FF. In both sessions the wrapper's registers stand at the tile's
mean register arrival and the tile's clock pin at time 0. The check fails
where a model is more than 10 ps kinder than flat on any setup or hold path
of any port group, where it hides a hold miss (a model hold slack more than
5 ps better than a flat one under 20 ps), and on any path that is
unconstrained, unannotated or missing in either session. ``make
view-check-selftest`` runs it at SS on the frame that
``write_timing_model`` alone gives, the model that the views were before
(one set of late arcs without derates, for both checks), and sees it fail
(77 findings).

The figures below are the most optimistic and the most pessimistic
register of any port group, model slack less flat slack, over the three
corners (``build/view_check``, ``build/eco/view_check`` and
``build/1ghz/view_check``, views of the head's databases).

============== ========== ================== ================== ================== ==================
database       verdict    setup, most kind   setup, least kind  hold, most kind    hold, least kind
============== ========== ================== ================== ================== ==================
tile           pass       +9.0 ps (FF,       -438.0 ps (SS,     +6.0 ps (FF,       -96.3 ps (SS,
                          ``col_wrap_out``)  ``col_in``)        ``ret_out``)       ``col_in``)
late change    pass       +9.0 ps (FF,       -438.0 ps (SS,     +6.0 ps (FF,       -96.3 ps (SS,
                          ``col_wrap_out``)  ``col_in``)        ``ret_out``)       ``col_in``)
grade          pass       +8.2 ps (FF,       -347.7 ps (SS,     +6.7 ps (FF,       -95.3 ps (SS,
                          ``col_wrap_out``)  ``col_in``)        ``col_out``)       ``col_in``)
============== ========== ================== ================== ================== ==================

Where the models are kinder, by up to 9.0 ps on output groups, the output
tables' load and edge terms stand in for the real wire to the pin. On
input setup the models are 5 to 23 ps harsher on every input group, from
the input edge budget against the sharper edge of the wrapper's driver,
and on input hold up to 96 ps, from the near capacitance (section 2.1).
The few hundred picoseconds on some ``row_in``, ``col_in`` and ``net_in``
registers come from the wrapper, not the models: it ties the other bits of
each bus low, and flat timing blocks the paths that pass a gate with a
tied input (``col_in_got[0]`` meets an AND4 with three other ``got``
bits), which the model, knowing no constants, keeps.

5 Rebuilding
============

``make`` rebuilds the tile's database from a clean checkout, each stage
running again only when the content of its inputs changes, and ``make
views`` its views. ``make eco`` then builds the late change from that
database and ``make eco-views`` its views. The late change's stages, as
the flow's, run again only when the content of their inputs changes
(stamps in ``build/eco/stamps``). From a clean clone of release 1.0
(commit af65dd7), ``make`` took 63 minutes on 15 cores and ``make eco``
36, and both databases and all their views came out the same as those
described here, but for the dates in the GDS and the SPEF
(``runs/release_1_0.rst``).

6 The 1.0 GHz grade
===================

The grade ``vpe_tile_1ghz`` has the outline, pins, macro placement and
grid of release 1.0, so a cluster can be built of either grade from the
same LEF frame. ``make grade-views`` writes its views to
``build/1ghz/views`` by the same scripts as the tile's: an early and a
late Liberty model and a SPEF for SS, TT and FF, each written in a session
with one corner loaded, LEF, GDS (with the SLVT cell layouts that the
grade uses), netlist, and an SDC for each mode from the grade's
constraints (period 1,000 ps, the grade's edge budgets). Its models are
read back against flat timing at the grade's period by ``make
grade-own-checks`` (view check with ``VIEW_PERIOD=1000.0``).

The grade is signed off on its database rebuilt with the kept reservation
(``runs/ring_rate.rst``), and its views pass the read-back (section 4).
The views are read as section 2 says for the tile's, at the grade's
period, with the grade's data input edges within the models'
``max_transition``. The grade's clock insertion is 395.9 ps at SS against
the tile's 390.5 ps, so a top that mixes the grades in one cluster
balances its tree to each tile's own models.
