==============================================================
Ring repair and scan enable timing: the three layouts rebuilt
==============================================================

.. ===========================================================================
.. ring_repair.rst : reservation deadlock, scan_en timing, rebuilt layouts
.. ===========================================================================

1 Ring deadlock
===============

A tile that kept the send bound of interface 6.5 could stop its row for
good. Its issue waited on a full send buffer, so it stopped popping its
receive FIFO. After eight waiting cycles it set ``resv`` on a word of its
upstream neighbour that it refused in the same cycle. With a reservation
pending the tap injected only into empty reserved slots, and the
reservation ended only when one passed. The reserved word could complete
only once the tile captured it, which needed a pop, which needed an
injection, while the slot of the tile's own complete word passed it free
every lap.

The tap (``rtl/vpe_ring_tap.sv``) now marks only a word whose own ``got``
bit it leaves set, still takes a free slot while it holds a reservation
(any injection ends it), and gives the reservation up when the marked slot
comes round again one lap later. Interface 6.4 and specification 5.3 give
the rules.

The bench's case R4 (``+test=ring +phase=bound``, both rings, tile at
position 6) rebuilds the deadlock at the ports. The lines below are from
the tap before the repair (commit 67d52c5) and after it.

::

  BENCH FAIL cycle 174: row ring: ... a reservation on a word that the tile refuses
  BENCH FAIL cycle 239: row ring: the DUT has waited for a slot since its reservation in cycle 174
  BENCH FAIL cycle 1121: timeout: row ring R4 program

  BENCH PASS ring, 512 cycles, 2608 checks

Of 480 variants of the case (positions 0 to 7, 16 to 28 words from the
neighbour, three start and three pop delays), 384 hung with the earlier tap
on each ring, and none with the repaired one. The ring model
(``model/ring.m``) now holds a tile whose receives wait behind its own
sends, with the bound kept. With the earlier rule it fails "no progress"
after 679,459 states (``make -C model previous``), and with the repaired
rule it ends "No error found" after 6,196,758 states in 112 s. The model
does not show that each of the three rules is needed alone, and it cannot
reach two such tiles that each reserve a word that the other refuses
(protocol models, sections 3.4 and 5.7).

The bench with coverage and mutants on the repaired RTL passed: lines
99.7%, branches 99.66%, mutants 30 of 30 and 20 of 20. The first run left
one mutant of the tap alive (``in_resv`` inverted on an own complete
word), and a new step of the flow run kills it. The sign-off tool takes at
most twelve bench runs, so the conflict and stride tests now share one.

2 Scan enable at sign-off
=========================

The functional mode held ``scan_en`` at 0 and the shift mode at 1, so no
sign-off mode timed the enable's net to the SE pins and to the clock gates'
test enables. The shift mode now leaves ``scan_en`` free at 10 ns against
its 4,000 ps budget. On the rebuilt tile (``build/signoff/record_mend2``)
sign-off timed 61,652 endpoints against the 50,168 of release 1.0's
record, with one case analysis against two. A session on the same database
and sign-off's SPEF, in the shift mode, gave the figures below.

============ =========== ========== ======================================
corner       setup ps    hold ps    endpoints timed from ``scan_en``
============ =========== ========== ======================================
SS           +4,510.7    +66.0      11,452
FF           +5,199.1    +26.0      11,452
============ =========== ========== ======================================

The worst setup path ends at ``u_memory.u_net.u_response_input.
entry[185]/SE`` and the worst hold path at ``u_issue.u_link.
second_data[47]/SE``. The hand-off SDC of the shift mode leaves
``scan_en`` free, and the timing models now carry the scan ports' arcs.

3 Layouts
=========

The RTL and the constraints changed, so the tile and the grade were built
again from synthesis (``make``, ``make grade``) and the late change from
the new tile (``make eco``). Four faults were found on the way.

1. The tile's first build failed ``electrical``: one pin,
   ``scan_out_buffer_019992/A``, 333.7 ps against 320 at SS. The second ECO
   round inserts the scan output buffers at their pins after its slew
   list, and its slew step had taken the BUFx24 that drives the wire down
   to BUFx16f, since it sizes every buffer to BUFx16f.
2. The grade's first build failed ``slack``: ``scan_in[4]`` to
   ``u_regfile.g_entry[11].u_entry.value[63]/SI``, -0.58 ps at FF. The
   second ECO round delays late gated branches after its hold list was
   taken.
3. ``eco/plan_patch.py`` stopped with "combinational loop through
   _127899_": ten registers that synthesis left unnamed were paired under
   names that combinational cells of the patched netlist held. Then
   ``eco/patch.tcl`` stopped on a partner net that is a port's bus bit
   (``scan_out[2]``), which the database stores without escapes.
4. The floorplan check reported ``clkload27 (CKINVDCx8_ASAP7_75t_L) sits in
   the bank 4 channel``, a load inverter that the tree builder set beside
   a leaf buffer.

A session at FF ahead of the port stage (``flow/scripts/ports_list.tcl``)
now lists hold endpoints under 3 ps and nets within a tenth of the slew
limit, and the port stage mends them. It listed four nets on the tile
(the scan output wire got a BUFx6f halfway, three drivers were sized up)
and the hold endpoint and three nets on the grade (one hold buffer). The
ECO scripts pair names without overwriting and look a bare net name up too.
The floorplan check admits clock-tree inverters, and its self-test now
plants a logic cell in a bank channel and sees it reported. The ECO's
sizing of strong buffers to BUFx16f is unchanged and stays open.

The late change on the new tile adds 27 cells and wires in four spares. It
removes, resizes and moves none (``runs/late_change_cells.txt``), so its
configuration names no cell under ``[frozen] except``.

4 Figures
=========

The table below compares the tile of release 1.0 (run 9) with the rebuilt
tile. The rebuilt figures come from ``build/signoff/record_mend2`` (commit
215ee63, ``--record``) and the own checks of that database.

================================ ================== ==================
figure                           run 9              rebuilt tile
================================ ================== ==================
setup slack, func SS, TT, FF     +5.3, +174, +232   +3.8, +181, +244
hold slack, func SS, TT, FF      +1.7, +5.5, +5.4   +5.0, +11.6, +6.1
setup slack, shift SS            +5,259             +4,511
timed endpoints                  50,168             61,652
power on the workload            71.60 mW           71.45 mW
placed cells                     74,664             75,151
hold buffers (on scan paths)     1,832 (26)         1,909 (28)
register skew SS, TT, FF         35.0, 33.1, 32.6   29.1, 32.7, 34.7
clock insertion at SS            382.7 ps           402.1 ps
SRAM clock lead at SS            53 to 91 ps        63 to 101 ps
================================ ================== ==================

Power and the SRAM paths rest on the macro's typical-only view and are
estimates.

5 Sign-off
==========

Each configuration was signed off with ``--record`` on its rebuilt
database, and each run ended SIGNOFF PASS with nothing pending. The figures
are below, with the folder of each run under ``build/signoff``.

================================ ====================== ====================== ======================
figure                           tile                   late change            grade
================================ ====================== ====================== ======================
run                              ``record_mend2``       ``eco_record_mend``    ``grade_record_mend2``
checks passed                    28                     29                     28
setup slack, func SS, TT, FF     +3.8, +181, +244       +4.0, +182, +244       +3.8, +132, +174
hold slack, func SS, TT, FF      +5.0, +11.6, +6.1      +5.3, +11.7, +6.0      +6.1, +6.1, +4.5
setup slack, shift SS            +4,511                 +4,510                 +4,567
IR drop, VDD and VSS             1.066%, 0.951%         1.066%, 0.951%         1.364%, 1.201%
power on the workload            71.45 mW               71.45 mW               84.80 mW, 1 GHz
strided operations, DMA beats    0.858, 0.150           1.000, 1.000           1.000, 1.000
line and branch coverage         99.7%, 99.7%           99.7%, 99.7%           99.7%, 99.7%
mutants caught                   30/30, 20/20           30/30, 20/20           30/30, 20/20
================================ ====================== ====================== ======================

Slack is in ps. IR drop and power are estimates, since they rest on the
macro's typical-only view.

6 Own checks
============

The own checks of the tile (``make own-checks``) and of the late change
(``make eco-checks eco-view-check``) passed, each self-test failing on its
bad input. Those of the grade (``make grade-own-checks``) passed but for
the read-back of its views, which reported three findings:

::

  FAIL  view is 10.4 ps kinder on hold at launch_col_in_got_0 (col_in_got[0]): view 227.1 ps, flat 216.6 ps
  FAIL  view is 12.2 ps kinder on hold at launch_col_in_resv (col_in_resv): view 262.6 ps, flat 250.4 ps
  view_check TT: FAIL, 1 findings in 69 s

Views of the grade written without freeing ``scan_en`` gave the same two
findings at SS, so the scan arcs are not their cause. The cause was not
traced, and the finding stays open.

7 Timing models of long input nets
==================================

The two findings come from the input capacitance of the early models. The
column ring's inputs enter at the north edge, and on the grade the input
buffer of ``col_in_resv`` stands 143 um from its pin, with 30.1 fF on the
net (a pi model of 3.3 fF at the pin, 2.9 kOhm and 26.8 fF beyond). Flat
timing sees the top's driver into that pi model, the model session into
the lumped 30.3 fF that the frame gives the pin:

::

  flat   48.16  390.22 ^ drive_col_in_resv/Y (BUFx4_ASAP7_75t_R)
  view   81.12  423.18 ^ drive_col_in_resv/Y (BUFx4_ASAP7_75t_R)

The arc inside the tile, timed with a sharp edge at the pin, was 20.8 ps
faster than flat, which left the model 12.2 ps kinder on hold. The early
libraries now give each data input the near capacitance of its net's pi
model, at most 8.5 fF, the least that any driver sees, and the late
libraries keep the total (``flow/scripts/views.tcl``). The databases are
unchanged, and the views of all three were written again and read back
(``make view-check``, ``make eco-view-check``, ``make grade-view-check
VIEW_CHECK_DIR=build/1ghz/view_check VIEW_PERIOD=1000.0``).

The table gives the hold figures of the read-back, model slack less flat
slack at the most optimistic and the most pessimistic register of any
port group, over SS, TT and FF, before and after the change.

=========== ===================== ===================== ===================== =====================
database    most kind, before     most kind, after      least kind, before    least kind, after
=========== ===================== ===================== ===================== =====================
tile        +6.3 (FF, col_out)    +6.3 (FF, col_out)    -32.8 (SS, row_in)    -48.3 (SS, col_in)
late change +6.3 (FF, col_out)    +6.3 (FF, col_out)    -32.8 (SS, row_in)    -48.3 (SS, col_in)
grade       +12.2 (SS, col_in)    +6.1 (FF, col_out)    -25.4 (SS, net_in)    -50.1 (SS, col_in)
=========== ===================== ===================== ===================== =====================

The figures are in ps. The grade passed at every corner after the change,
as the tile and the late change did before and after it.

The setup figures did not change. The input groups' hold models are now 2
to 50 ps harsher than flat, since a driver of the top sees more than the
near capacitance. The view check's self-test still fails on the frame (77
findings at SS). The input buffers were not moved toward their pins, which
would shorten those nets but change the layouts.
