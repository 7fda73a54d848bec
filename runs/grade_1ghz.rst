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
0, 0.5         see section 6       ``build/signoff/grade_ir_0_0p5``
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

The electrical item stays open (``signoff/pending``), so the grade is not
signed off and release 1.1 waits on a build with the capacitance margin
that completes (run g3 stopped in its second ECO round, section 7).
The release itself (a clean clone, all three configurations with
``--release``, the late change rebuilt and compared) was not run. No extra
DRC seeds were drawn on the grade. The hand-off views of the grade were
written and read back (``build/1ghz/views``) but are not yet described in
``doc/handoff.rst``.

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
