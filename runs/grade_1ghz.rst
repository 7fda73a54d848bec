==============================================
Grade 1.0 GHz: first full builds and sign-off
==============================================

.. ===========================================================================
.. grade_1ghz.rst : the grade's routed builds, sign-off runs and open items
.. ===========================================================================

1 Runs
======

The grade was built to GDS twice from the settings of trial 1
(``runs/grade_1ghz_trial.rst``), in ``build/1ghz`` with ``make grade``.
The runs are listed below.

====== ======== ================================================ =========================
run    commit   what changed                                     sign-off run
====== ======== ================================================ =========================
g1     3969259  trial 1 placement taken through tree, routing,   ``build/signoff/grade_full1``
                two ECO rounds, ports, fill and GDS
g2     291b780  SLVT fillers and SLVT layouts in the GDS, the    ``build/signoff/grade_record``
                routed ECO mends capacitance as it mends slew
g3     76c1920  the routed ECO mends drivers within 10% of their none: the second ECO round
                capacitance limit, the bump file at offset 0 0   stopped (section 7)
g4     b79250b  the SRAM clock lead judged on late arrivals, and ``build/signoff/grade_g4``;
                its delay after the SRAM clock buffer, so the    ``grade_record4`` (a9b3f89),
                root clock net is not routed again (section 8)   SIGNOFF PASS (section 9)
====== ======== ================================================ =========================

Run g2 was built again from synthesis, because a check started with the
tile's settings in the grade's folder had rebuilt its synthesis and
placement (section 5). Its routed database before the ECO rounds,
``5_route.odb``, came out byte for byte that of g1.

2 Causes and fixes
==================

Filler. The finish stage of g1 stopped on the first SLVT cell::

    [ERROR DPL-0050] No fillers found for SLVTN.

Each gap takes fillers of its neighbours' flavour, so where a speed grade
uses SLVT the stage now adds the SLVT fillers, and the GDS rule streams the
SLVT cell layouts (``GDS_FLAVOURS``). The tile keeps its lists.

Capacitance. The first sign-off run (``grade_full1``) passed every check
but electrical and record::

    fail capacitance/func/SS: 1 pins over; worst _073594_/Y 25.15 fF (at most 23.04)

The routed ECO mended only slew. It now lists the drivers over their
capacitance limit with the slew nets, and g2 buffered that net. Run g2's
sign-off then failed electrical on another AOI21x1 by 0.48 fF::

    fail capacitance/func/SS: 1 pins over; worst _073622_/Y 23.52 fF (at most 23.04)

The ECO listed that net in neither round, so its own extraction read it
under the limit, or a later change took it over. The repair needs a margin
against sign-off's extraction, which is the next build's fix. The item
stands in ``signoff/pending``.

Tile unchanged. Every script that the tile shares with the grade changed
only where a grade setting or a make variable selects it. The tile was built
again from synthesis after these changes in a folder of its own
(``build/r850``, twice, the second time with the ECO and finish changes of
291b780): every stage's database, the final netlist and DEF are byte for
byte those of release 1.0, and the GDS differs in its 157 date records
(BGNLIB, BGNSTR) alone. The constraints of the tile, written back by
``write_sdc`` in the func, shift and flow modes, are those of release 1.0
but for the date line. The late change was not rebuilt on that database.

3 Before and after
==================

The table below compares the tile's run of record (run 9,
``build/signoff/record13``, 1,176 ps) with the grade's run g2
(``build/signoff/grade_record``, 1,000 ps). Cell, hold-buffer and clock
figures come from the own checks named in the README.

==================================== ==================== ====================
quantity                             run 9, 850 MHz       g2, 1.0 GHz
==================================== ==================== ====================
setup slack, func SS, TT             +5.3, +174 ps        +12.1, +152 ps
hold slack, worst                    +1.7 ps              +4.7 ps
worst setup path at SS               lane 3 E3 snoop      ``col_in_hops[0]`` into
                                     into lane 2 E4       the column ring
synthesized cells                    71,129               70,959
placed cells                         74,664               75,249
LVT, RVT, SLVT share of cells        about 25% LVT, 0%    88.1%, 10.1%, 1.8%
                                     SLVT
hold buffers (on scan paths)         1,832 (24)           1,973 (31)
power on the workload                71.60 mW             84.68 mW
die                                  208.44 um            208.44 um
electrical                           pass                 1 pin over
==================================== ==================== ====================

Hold buffers are counted by ``scripts/count_hold_buffers.tcl`` on each final
database; a buffer counts on a scan path when every load below it is a scan
input. That count gives run 9 24 scan-path buffers, where run 9's record,
counted another way, gave 26. RVT in the grade is the clock gates and the
hold and delay buffers. The shares are ``make count-cells`` on each final
database.

4 Sign-off
==========

Run g2's sign-off run, ``signoff run signoff/vpe_tile_1ghz.toml --record``
(``build/signoff/grade_record``, commit 291b780), ended SIGNOFF FAIL with 27
checks passed and electrical failed. The record check wrote the run's 22
figures to ``runs/signoff.csv`` and compared none. The own checks on the
same database (``make grade-own-checks``) passed, and each self-test failed
on its bad input: floorplan, cell counts and SLVT share (1.8%), clock report
at SS, TT and FF, bump feed points, reset check of the grade's RTL, and the
view check at SS, TT and FF with no finding (the self-test found 77 on the
former frame). The scan shift simulation first failed to compile, since its
cell models lacked SLVT; section 6 gives the run after the fix.

The equivalence check on the grade's configuration with the late change's
synthesized netlist as its reference (finding G2)::

    signoff run signoff/vpe_tile_1ghz.toml -D synth=build/eco/synth/vpe_tile.v \
      --only equiv --out build/signoff/grade_equiv_eco
    PASS  equiv        6 of 6 items passed, 39 s

It compared the grade's final netlist with the late change's synthesized
netlist (``build/eco/synth``, patched RTL with the tile's settings) at every
port, register, clock, reset and macro input, with ``scan_en`` held at 0.
The same check on the grade's tree database passed earlier
(``build/signoff/grade_equiv_cts``).

Power of both grades by part, from the power check's figures (workload at TT,
macros at their Liberty power alone, so estimates) is given below, in mW.

=============== ========== ========== ======== =========
part            850 MHz    1.0 GHz    rise     ratio
=============== ========== ========== ======== =========
clock           6.77       7.99       1.22     1.18
sequential      13.05      15.37      2.32     1.18
combinational   12.84      15.87      3.03     1.24
macro           38.95      45.44      6.49     1.17
leakage         2.11       2.17       0.06     1.03
total           71.60      84.68      13.08    1.18
=============== ========== ========== ======== =========

The clock, the flops and the macros rise with the clock, 1,176/1,000. The
combinational part rises 5% more than that. The grade's logic is LVT where
the tile's was three quarters RVT, which is the likely cause, but the
difference was not traced gate by gate. Leakage is the power check's, at
TT, where LVT and the 1.8% SLVT add little; leakage at SS was not measured.

The drop at the six bump array offsets, each ``--only ir`` on g2's database
with a bump file of its own (``make grade-ir-offsets``), is given below.

============== ========= ========= ==================================
offset x, y    VDD       VSS       run
============== ========= ========= ==================================
0, 0           1.040%    1.092%    ``build/signoff/grade_ir_0_0``
0.25, 0.25     0.992%    0.966%    ``build/signoff/grade_ir_0p25_0p25``
0.5, 0.5       0.994%    0.999%    ``build/signoff/grade_ir_0p5_0p5``
0.75, 0.75     0.939%    1.024%    ``build/signoff/grade_ir_0p75_0p75``
0.5, 0         0.995%    0.971%    ``build/signoff/grade_record``
0, 0.5         see       section 6 ``build/signoff/grade_ir_0_0p5``
============== ========= ========= ==================================

The worst place on both rails is a hold buffer at 121.0, 41.9 um, above the
south macro row, where the tile's worst lay above the north row. The
committed bump file of the grade is still the tile's offset, half a pitch
in x, and section 6 says which offset it becomes.

5 What failed
=============

Sign-off run ``grade_full1`` is void for the synthesized netlist: while it
ran, the clock report was started by hand on the grade's database with
``PNR_DIR`` but without the grade's other make settings, so make rebuilt the
grade's synthesis and placement with the tile's settings in
``build/1ghz`` before it was stopped. The size, equivalence and gate
simulation items of that run may have read the wrong netlist; its layout
items read the g1 database, which was not touched. ``make
grade-own-checks`` passes every setting, and g2 was built again from
synthesis.

6 Not done
==========

This section was written after run g2. Run g4 closed the electrical item
and the grade is signed off (sections 8 and 9); the release, the IR drop
at the six offsets on g4 and the extra DRC draws are in
``runs/release_1_1.rst`` and the README.

7 Run g3
========

Run g3 was built from synthesis in ``build/1ghz`` with ``make grade`` at
commit 76c1920, on a new machine with an empty build folder. Its changes
against g2 act only in the routed ECO and in sign-off's bump file, so its
databases up to ``5_route.odb`` are built by the same scripts and
settings as g2's; they were not compared with g2's, whose folder is gone.

Capacitance margin. The grade's settings give the routed ECO a margin of
10% (``flow_capacitance_margin``): a driver whose net's total capacitance
at SS, on the flow's extraction, comes within 10% of its Liberty limit is
mended with the violators. In the first ECO round it listed eight drivers,
all AOI21x1, LVT or SLVT, with limit 23.04 fF::

    eco: capacitance 21.46 fF on _018201_ ...   eco: capacitance 23.00 fF on _018292_
    eco: capacitance 22.61 fF on _018207_ ...   eco: capacitance 23.52 fF on _018293_
    eco: capacitance 23.28 fF on _018283_ ...   eco: capacitance 20.83 fF on _018308_
    eco: capacitance 23.02 fF on _018313_ ...   eco: capacitance 22.01 fF on _018315_
    eco: 8 drivers within the capacitance margin

Two of them read over the limit by the net's total capacitance (23.28
and 23.52 fF) where the timer's limit check, ``report_check_types
-max_capacitance -violators``, listed none of them: the check's load and
the net's total capacitance differ, which is why g2's ECO let a pin through
that sign-off then read at 23.52 fF. The cause of that difference in the
timer was not traced. The margin catches both kinds.

Second ECO round. The fast session of the second round
(``eco_fast.tcl`` on ``5_eco1.odb``) stopped at the SRAM clock lead::

    [ERROR STA-2200] get_property object is null.
    Error: eco_fast.tcl, 89 STA-2200

That line walks a bank's SRAM clock buffer up the tree when its lead at FF
is under 30 ps. The same session run again by hand with its walk printed
(not a committed script) read the leads at FF after the first round as
6.4 ps for bank 0 and 14.3 ps for bank 4, against 57.4 and 55.0 ps before
it; banks 1 to 3 read 38.9 to 46.5 ps. Bank 0 walked to the root tap
``clk_regs``; bank 4 walked from ``clk_regs`` to the clock port ``clk``,
where the query for a driving cell pin found none, and the timer stopped
the session before the stage's own error. In the first round, the SS
session had added one delay buffer to bank 0 (112.3 ps ahead at SS) and
none to bank 4 (109.2 ps), so the SS and FF sessions disagree on these
banks by far more than one delay buffer; the cause was not traced. The
fixes are for the next build: the walk must end with the stage's error at
the port, and the lead of banks 0 and 4 must be read in both sessions
after the first round to find what moved it. Run g3
has no final database and no sign-off run.

8 Run g4
========

Run g4 was built in ``build/1ghz`` on a new machine with an empty build
folder: ``make grade-detail_route`` at commit 1239310 (synthesis to
``5_route.odb``), then the ECO stage and the rest of ``make grade`` at
b79250b, whose changes act only in the ECO stage. Its first-round FF
list (``reports/eco_fast_5_route.txt``) read the same leads as g3's
(57.42, 38.88, 44.02, 47.81, 55.01, 25.89, 41.50 and 49.73 ps on early
arrivals), so its database up to ``5_route.odb`` is taken to be g3's;
the two were not compared byte for byte, since g3's folder is gone.

Cause of g3's second-round stop. A script that prints each bank's mean
register and macro clock arrivals and the cells from the clock port to a
macro (run by hand, not committed) was run at SS and FF on g3's
``5_route.odb`` and, with g3's ECO rerun, on its ``5_eco1.odb``. Banks 0
and 4 hang their SRAM clock buffers on the root net ``clk_regs``, 100 to
150 um from the root's BUFx24 at the die's centre. In the first round
the FF session moved bank 5's buffer from ``clknet_0_clk_regs`` to
``clk_regs`` for an early-arrival lead of 25.9 ps, and the SS session put
a delay buffer ahead of bank 0's buffer, also on ``clk_regs``. Both
changed that net's pins, so the ECO tore up its wire and routed it again
through the finished layout. The root's own output moved by under 1 ps,
but its macros came later at FF:

====== =============================== ===============================
bank   macro arrival at FF, 5_route    after the first round (g3)
====== =============================== ===============================
0      146.0 ps                        202.0 ps (one delay buffer)
4      145.9 ps                        190.1 ps (no change of its own)
5      179.9 ps                        221.2 ps (tap moved, three delay
                                       buffers)
====== =============================== ===============================

Bank 4, which the ECO did not touch, lost 44 ps, so the slower root net
is the cause; the SS session's three delay buffers for bank 5 came from
a lead of 153.0 ps that it read with the moved tap not yet routed.

Fixes (b79250b, ``grade_1ghz/eco_settings.tcl``, read by the ECO stage
alone, through ``FLOW_ECO_SETTINGS``, and part of that stage's stamp, so
that changing them starts the build again at the ECO):

- ``flow_lead_late``: the FF session judges the lead on late arrivals,
  as ``make clock-report`` judges it, where the tile's ECO judges it on
  early arrivals. Bank 5 read 32.3 ps on late arrivals at FF and was left
  on its tap.
- ``flow_sram_delay_after_buffer``: a bank over 110 ps at SS takes its
  delay buffers after its SRAM clock buffer, so that the tree net
  feeding the bank keeps its pins and its route. The first try put a
  BUFx2 there, which took 70 ps to drive the two macros' clock pins at FF
  (bank 0's lead fell to 26.8 ps at FF and 25.2 ps at SS, and the second
  round stopped on it); the delay is now a copy of the bank's SRAM clock
  buffer (BUFx4f).
- The walk up the tree ends with the stage's error FLW 21 at the clock
  port, where the timer had stopped it first.

The tile's settings give neither variable, and its ECO takes the former
branches. Two lines change for the tile too: both ECO sessions find a
bank's two macros by name instead of through the SRAM clock buffer's
output net (the same two pins, whose mean does not depend on their
order), and the walk's new error ends a walk that would have stopped the
timer before. The first release run of release 1.1 built the 850 MHz
databases at 1239310, before these scripts; the release run from one
clone of a091a60 ran the tile's ECO stage with them, and its final
database came out byte for byte release 1.0's (``runs/release_1_1.rst``,
section 4).

ECO rounds of g4, from the logs in ``build/1ghz/pnr/logs``:

==================================== ================== ==================
item                                 first round        second round
==================================== ================== ==================
drivers within 10% of their          8 (the eight of    0
capacitance limit, mended            g3)
nets over the slew limit, mended     27                 0
setup endpoints under 5 ps           4 (worst -5.2 ps)  0
hold buffers                         12                 1
SRAM delay buffers after the buffer  1 (bank 0, 112.4   0 (bank 0 94.4 ps)
                                     ps at SS)
nets routed again                    238                20
==================================== ================== ==================

Sign-off. ``signoff run signoff/vpe_tile_1ghz.toml -j 6``
(``build/signoff/grade_g4``) passed every check and failed electrical
only on its pending row, which nothing failed under any more::

    fail pending/*: nothing fails under the pending row vpe_tile_1ghz:electrical: remove the row

The row was removed, and the run of record followed (section 9).
Figures of g4, each from ``grade_g4`` unless named:

================================ ================ ===========================
quantity                         g4               note
================================ ================ ===========================
setup slack, func SS, TT, FF     +6.1, +148, +212 ps
hold slack, func SS, TT, FF      +17.8, +12.2,    FF: bank 5 register into
                                 +5.9 ps          its macro's write data
setup slack, shift SS            +5,373 ps
worst capacitance                20.52 fF of      ``_071842_/Y`` at SS
                                 23.04
worst slew                       319.2 ps of 320  ``place17495/A`` at SS: 0.8
                                                  ps of margin
clock-pin slew at TT             37.9 ps of 60
port registers from mean clock   12.9 ps of 50    SS
power on the workload at TT      84.68 mW         estimate (SRAM typical view)
IR drop, bump file at 0, 0       1.040%, 1.092%   VDD, VSS; estimate
cells placed, SLVT share         75,235, 1.8%     ``make grade-own-checks``
hold buffers (on scan paths)     1,955 (31)       ``scripts/count_hold_buffers.tcl``
clock insertion at SS            386.2 ps         ``make grade-own-checks``
register skew at SS, TT, FF      35.3, 33.6,      ``make grade-own-checks``
                                 32.3 ps
SRAM clock lead at SS            57.3 to 108.5 ps ``make grade-own-checks``
SRAM clock lead at TT            40.4 to 79.9 ps  ``make grade-own-checks``
SRAM clock lead at FF            32.3 to 65.4 ps  ``make grade-own-checks``
views against flat, most kind    setup +3.5 (TT), ``make grade-own-checks``
                                 hold +6.4 (FF)
scan shift                       11,432 flops in  ``make grade-own-checks``
                                 8 chains
================================ ================ ===========================

The own checks (``make grade-own-checks``) first failed the scan shift:
the chains shifted all 11,432 flops, but the script counted scan flops in
the netlist by LVT and RVT names only, and g4's ECO had made 66 flops
SLVT in its setup step, so it read 11,366. The count now takes SLVT too
(a9b3f89); the run then passed, and its self-test failed on its broken
chain. Every other own check passed, and each self-test failed on its
bad input.

The equivalence check against the late change (finding G2) was run on
g4's final netlist::

    signoff run signoff/vpe_tile_1ghz.toml -D synth=build/eco_ref/vpe_tile.v \
      --only equiv --out build/signoff/grade_equiv_eco_g4
    PASS  equiv        6 of 6 items passed, 48 s

``build/eco_ref/vpe_tile.v`` is a copy of the late change's synthesized
netlist that ``make eco`` wrote in the release 1.1 clone
(``runs/release_1_1.rst``): the released RTL with the late change's
patch, synthesized with the tile's settings. The check compared every
port, register, clock, reset and macro input with ``scan_en`` held at 0;
the scan outputs are left out by the check.

Weaknesses seen. Bank 5's SRAM clock lead is 32.3 ps at FF against the
lower bound of 30, and the slew of ``place17495/A`` is 0.8 ps under its
limit at SS: both pass with little room, and the ECO keeps no margin on
either. The ECO's lead rule now differs between the tile (early
arrivals) and the grade (late arrivals, as the clock report judges).

9 Run of record of the grade
============================

With ``signoff/pending`` empty, ``signoff run signoff/vpe_tile_1ghz.toml
--record -j 6`` on g4's database (``build/signoff/grade_record4``, commit
a9b3f89) ended::

    SIGNOFF PASS vpe_tile_1ghz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The record check wrote the run's 22 figures to ``runs/signoff.csv`` in
place of g2's and compared none, since the grade had no earlier record.
Its figures equal those of ``grade_g4`` above: setup +6.1 ps and hold
+5.9 ps worst, power 84.68 mW, 70,959 synthesized cells, wire 830,894 um.

The routed layout of g4, written by ``make grade-final_report``
(``flow/scripts/report_final.tcl``) and copied from
``build/1ghz/pnr/reports/routed.png``:

.. image:: grade_1ghz_routed.png
   :width: 480px

10 IR drop of g4 at the six offsets
===================================

``make -j 2 grade-ir-offsets`` ran ``--only ir`` on g4's final database
with a bump file for each of the six offsets of ``runs/grid_offsets.rst``
(an estimate: the macros' part rests on their typical-only view):

============== ========= ========= ==================================
offset x, y    VDD       VSS       run
============== ========= ========= ==================================
0, 0           1.040%    1.092%    ``build/signoff/grade_ir_0_0``
0.25, 0.25     0.993%    0.966%    ``build/signoff/grade_ir_0p25_0p25``
0.5, 0.5       0.995%    0.999%    ``build/signoff/grade_ir_0p5_0p5``
0.75, 0.75     0.939%    1.024%    ``build/signoff/grade_ir_0p75_0p75``
0.5, 0         0.996%    0.972%    ``build/signoff/grade_ir_0p5_0``
0, 0.5         0.931%    1.062%    ``build/signoff/grade_ir_0_0p5``
============== ========= ========= ==================================

Offset 0, 0 is the worst on both rails, as on g2, so the committed bump
file of the grade (``signoff/vpe_tile_1ghz.bumps.toml``, offset 0 0)
stands. The worst place is hold buffer ``hold19909`` at 121.0, 41.9 um on
both rails at five offsets; at 0, 0.5 VSS peaks at a register clock
leaf buffer instead.

11 Hold buffers by where they lead
==================================

``scripts/trace_hold_buffers.tcl`` follows each hold buffer forward
through buffers and gates to the registers, macro pins and ports that it
reaches, and puts it in the group of the first of them by name. It ran on
run 9's final database (as the first release run's clone A of
``runs/release_1_1.rst`` rebuilt it, byte for byte release 1.0's) and on
g4's::

    CHECK_ODB=build/pnr/6_final.odb openroad -no_init -exit scripts/trace_hold_buffers.tcl

=============================== ======= ======= ======
group                           run 9   g4      change
=============================== ======= ======= ======
lane E1 operand registers       584     698     +114
DMA queue descriptor            24      63      +39
bundle link (ports)             108     131     +23
scan inputs                     24      31      +7
other                           10      14      +4
SRAM inputs                     2       1       -1
memory network input (ports)    497     494     -3
return channel (ports)          328     285     -43
ring wraps (ports)              255     238     -17
total                           1,832   1,955   +123
=============================== ======= ======= ======

The scan group gives the counts of ``scripts/count_hold_buffers.tcl``
(24 and 31). The rise lies in paths between registers inside the tile:
the lanes' E1 operand registers, which the register file's read and the
bypass feed, and the DMA queue's descriptor. Their short paths run
through the same logic at both grades; the grade maps it to LVT cells
(88% of its cells, against about 25% in run 9), which are faster at
every corner and so leave the shortest paths further under their hold
requirement at FF. That reading comes from the Vt shares and the groups
above; the paths' hold slack before repair was not compared. The
port-fed groups fell by 63 buffers; their input budgets for hold are the
same at both grades (a minimum input delay of 0), and the fall was not
traced further.
