=============================================
Timing models against flat timing
=============================================

.. ===========================================================================
.. view_models.rst : where the models' optimism came from, and the fix
.. ===========================================================================

1 Case
======

The view check at commit ac348f1 read the tile's timing models back in a
small top (``tests/cases/view_wrapper.v``) and timed the same port paths
flat. The models were ``write_timing_model``'s, one for each corner, and the
check gave the clock an ideal latency of the tile's mean register arrival,
at the wrapper's registers and at the tile's pin alike. At SS the models
were kinder than flat by the figures below (model slack less flat slack,
worst register of each group kind).

=================== =================== =================== ==================
port groups         setup               hold
=================== =================== =================== ==================
inputs              +103 to +132 ps     +20 to +38 ps
outputs             +10 to +14 ps       +99 to +109 ps
=================== =================== =================== ==================

A top that closed its port paths on these models would pass paths that
fail flat.

2 Causes
========

Each cause below was found by reading the model's arcs and the paths of
both sessions at SS (``build/view_check/view_ss.rpt`` and ``flat_ss.rpt``),
and by timing the tile alone in the view session's set-up.

1. No derates. ``write_timing_model`` sets the constraints' derates aside
   before it times the tile. An input's setup arc then lacks 5% on the data
   path and on the capture clock (``issue_valid`` falling: -111.2 ps
   against -89.5 ps with the derates, 22 ps kind).
2. One set of arcs for both checks. The model keeps the late analysis only,
   and the top's hold check reads the late clock-to-output: at SS,
   ``issue_ready`` falls 443 ps after the clock in the model's arc, and
   403 ps after it early and derated (both at the table's first load).
3. The clock tree path. OpenSTA subtracts a model's clock tree path from
   the clock's arrival at the model's clock pin on every arc, with an ideal
   clock and with a propagated one. ``write_timing_model`` gives the
   earliest and the latest register (216.5 and 315.7 ps at SS) while every
   arc already counts the register's own insertion. With the ideal latency
   of 293.1 ps at the pin, a setup check at an input moved the capture
   clock 76.6 ps late, and a hold check at an output moved the launch
   clock the same way. With derated arcs and a propagated clock at the
   pin, the two clock tree paths of the frame still moved every check by
   200 to 310 ps either way (second step in section 4).
4. The output load of the constraints. The view session read the mode's
   constraints, whose ``set_load 5`` the timer had taken into the reduced
   parasitics at its first update (for the mean clock arrival), so that
   the later ``set_load`` and the model's own setting aside of the loads
   changed nothing. Every clock-to-output arc carried 5 fF more than the
   top gives it: 7 to 9 ps late at SS, kind on hold at every output.
5. The input edge. The model's input arcs come from an ideal edge at each
   pin, while the top's driver gives a slow one into the tile's input wire
   and the first gate inside is slower for it: up to 35 ps kind on input
   setup at SS with the wrapper's bare flops as drivers (220 ps edges into
   the long input wires of ``col_in`` and ``ret_in``), 5.5 ps on short
   ones.

The point that the budgets count from, the mean register arrival, is the
same in the flat session, the models and sign-off (293.1 ps at SS), and
added nothing.

3 Fix
=====

``flow/scripts/views.tcl`` now writes an early and a late library for each
corner (``doc/handoff.rst`` section 2), and each cause above has its
remedy:

- Causes 1 and 2: the arcs come from the tile's own timing with the
  constraints' derates, against the clock edge at the pin: the setup and
  hold arcs of each input from its setup and hold slacks, the late and early
  clock-to-output of each output from its setup and hold slacks. The late
  library is read with ``read_liberty -max``, the early one with ``-min``.
- Cause 3: both libraries give one clock tree path, the mean register
  arrival, and every arc adds it back, so each arc counts from the clock at
  the pin. The top times the pin with its propagated clock.
- Cause 4: the views' constraints leave ``set_load`` out, as they leave the
  driving cell out, so the first timing update already has no external load.
- Cause 5: the late arcs are timed with an input edge of 80, 55 and 40 ps at
  SS, TT and FF, above what the constraints' driving cell gives into the
  largest input load (78, 50 and 34 ps), and the early arcs with a sharp
  edge. Each data input carries the figure as ``max_transition``.

The check changed with the models: the tile's pin takes the propagated
clock, the model's cell takes no derate of the top's, each launch register
drives its tile input through the constraints' driving cell
(BUFx4_ASAP7_75t_R), and it fails where a model is more than 10 ps kinder
than flat on any setup or hold path. Its self-test, ``make
view-check-selftest``, runs it on ``write_timing_model``'s model alone and
fails (77 findings at SS).

4 Steps and results
===================

The fix was judged one cause at a time on run 9's database at SS. The
figures are the most and the least kind register of any group, model slack
less flat slack.

====================================================== ================== ==================
step                                                   setup              hold
====================================================== ================== ==================
former models and check                                +132 (inputs)      +109 (outputs)
1, 2: derated early and late arcs, propagated clock    +311 / -573        +311 / -209
1 to 3: one clock tree path added back to every arc    +35.3 / -356.5     +17.5 / -61.0
1 to 4: no output load in the views' constraints       +35.3 / -356.5     +4.8 / -61.0
check drives through the driving cell                  +13.9 / -364.0     +4.8 / -44.1
1 to 5: input edge budget in the late arcs             +5.8 / -386.5      +4.8 / -44.1
====================================================== ================== ==================

With all five, at commit d3a38c9 (``make view-check`` and the same check
on the late change), the results over SS, TT and FF are those of
``doc/handoff.rst`` section 4: at most 8.4 ps kinder on setup and 6.3 ps
on hold, both on output groups at FF, on either database. The largest
harsh figures are on registers whose flat paths the wrapper's tied bus
bits block (``col_in_got[0]`` through an AND4 with three tied ``got``
bits); the model, which knows no constants, keeps them.

5 What was not done
===================

The output groups' last few picoseconds of kindness were not traced; the
tables' load and edge terms stand in for the real wire to the pin. The
input edge budget is one figure a corner for every data input, not each
input's own. The models were not read by a real top's tree builder, so the
use of the clock tree path for balancing was not tried.
