=============================================
Low-power tile at 850 MHz
=============================================

.. ===========================================================================
.. low_power.rst : runs, causes and fixes of the low-power tile
.. ===========================================================================

1 Runs
======

The low-power tile (``vpe_tile_lp``, ``make lp`` in ``build/lp``) is the
late change's RTL with the clock gates of ``lowpower/power_gates.patch``
(specification, section 11). Its RTL passed the locked bench on every run
of the late change's design file with the late change's figures
(``build/signoff/lp_bench``), and ``make lp-lockstep`` found every output
bit of the twelve bench runs equal to the late change's in every cycle, in
four-state values (section 6). The runs below were made in the project's
checkout at the commits given.

============ ========= ====================================================
run          commit    what it reached
============ ========= ====================================================
synthesis    5cb72a1   61,582 cells, 65 clock gates, 11,422 flops
placement    5731a47   +25.1 ps setup at SS, every gate group positive
build 1      572bbf2   GDS; sign-off FAIL on hold (-7.0 ps) and one slew;
                       own clock report FAIL (skew 66.4 ps, insertion 463.0)
build 2      d0ea648   tree stage, with copied register gates; worse than
                       build 1 there, stopped at global route
build 3      9a88a5e   GDS; own clock report PASS at SS, TT and FF (skew
                       44.7 ps, insertion 367.1 ps at SS); sign-off FAIL,
                       mostly on a cell and a net of one name (section 10)
build 4      1945f62   the trunk's buffers renamed, the port stage's SS hold
                       step; judged on a stale extraction, stopped
                       (section 10)
build 5      ca8cc05   ECO again on build 4's route, delays after the SRAM
                       clock buffers; own clock report PASS (section 10);
                       SIGNOFF PASS with ``--record`` (section 11)
============ ========= ====================================================

Build 1 took 72 minutes from the placed database to GDS, with 8 threads and
14 for detailed routing, beside other runs. Its routed layout is below.

.. image:: low_power_routed.png
   :width: 320px

2 Trial at placement
====================

Placed timing at SS on estimated parasitics and an ideal clock, in the flow
mode, is given below by path group (``build/lp/pnr/reports/path_groups_place.txt``).
The row and data gates are held to the period less 130 ps, so their figure
is the room under that bound.

============================ ========= =================================================
group                        slack ps  worst endpoint
============================ ========= =================================================
E3 align into E4             +25.1     ``u_lane3.e4_small_aligned[4]``
A, bank select               +64.4     ``u_bank0.enable_q``
A, bank input registers      +36.2     ``u_bank0.data_q[80]``
X, SRAM read to DMA          +154.2    ``u_net.net_out_data[2]``
ports, inputs                +32.6     ``u_net.net_out_data[58]``
gates, bank macros           +886.8    ``u_bank6.u_macro_gate``
gates, bank row and data     +39.4     ``u_bank3.u_data_gate``
gates, ring receive          +72.6     ``u_row_ring.u_recv.g_entry[3]``
gates, ring send             +586.9    ``u_col_ring.u_send.g_entry[2]``
gates, DMA descriptors       +681.6    ``u_dma.g_slot[1]``
gates, network queues        +391.2    ``u_request_queue.g_entry[3]``
gates, configuration         +600.1    ``u_config.u_gate``
gates, register file         +453.1    ``u_regfile.g_entry[5]``
============================ ========= =================================================

Every group closed at placement, so every group stayed gated. The power
check cannot measure a placed database ("extraction found no routed net",
``build/signoff/lp_power_place``), so the savings by group were first
measured on build 1 (section 4).

3 Tree stage
============

The first tree stage stopped with "bank 0 finds no tree level 35.0 ps ahead
of its registers". Two causes were found and fixed in ``flow/scripts/cts.tcl``:

- The stage walks up from the leaf net that most of the bank's registers
  hang on. With the row and data registers behind their gate, that leaf was
  below the gate, and the walk ended at the gate. The leaf is now taken
  from the bank's free registers only, so the macros never tap a gated
  branch.
- The bank gate drove both macro clock pins, 50 fF against the ICGx1's
  46 fF limit, and took 134 ps at FF. The stage widens each bank gate to an
  LVT ICGx4 (37 ps), places it beside the bank's SRAM clock buffer in the
  bank channel, and hangs it below that buffer. The lead is then measured
  at the macro pins, after the gate.

4 Build 1
=========

``signoff run signoff/vpe_tile_lp.toml`` on build 1 (``build/signoff/lp_full``)
ended SIGNOFF FAIL with 26 checks passed. Bench, gate-level simulation,
coverage, mutants, equivalence, RTL, DRC, LVS, routing, clocks, power, IR
drop and goals passed. It failed on these:

- hold: -7.0 ps at SS from ``row_in_data[41]`` to a row ring receive entry,
  16 endpoints at SS, 8 at FF;
- electrical: one input slew of 338.9 ps against 320 ps (``_058247_/A1``);
- record: no row in ``runs/signoff.csv`` yet, as expected before ``--record``.

Setup was +8.6 ps at SS, +173.9 at TT and +247.4 at FF. The own clock report
(``scripts/clock_report.tcl``) failed: register skew 66.4 ps at SS and 56.4
ps at FF against 50, insertion 463.0 ps at SS against 450. The SRAM leads
passed, 54.2 to 83.9 ps at SS and 43.1 to 71.9 ps at FF. There were 69,027
placed cells, 0% SLVT, and 4,260 hold buffers (95 on scan paths) against
run 9's 1,832 (section 5).

Power on the workload at TT, from the power check's figures, is given below
in mW for release 1.0 (the tile's database rebuilt from a clean clone of
a091a60, ``signoff run signoff/vpe_tile.toml --only power``, 71.604 mW as
in run of record 13) and for build 1. Both count each macro at its Liberty
power alone, so both are estimates.

=============== =========== ======== ========
part            release 1.0 build 1  saved
=============== =========== ======== ========
clock           6.77        3.91     2.86
sequential      13.05       7.60     5.45
combinational   12.84       12.62    0.22
macro           38.95       8.11     30.84
leakage         2.11        2.12     -0.01
total           71.60       32.24    39.37
=============== =========== ======== ========

The 32.24 mW meets the limit of 45 mW. The savings of each group come from
``scripts/power_groups.py`` on the two runs' ``power/instances.tsv``, with
the gates and the tree cells below them listed by
``scripts/gated_trees.tcl``. A group's registers (or macros) are compared by
name; its gates and gated tree are its cost. The load-enable multiplexers
that the gates replaced have no names, so their saving falls in the
combinational part and is not given by group.

======================== ========= ======== ======== ========== ========
group                    release   build 1  saved    gates and  net
                         1.0 mW    mW       mW       trees mW   mW
======================== ========= ======== ======== ========== ========
bank macros              38.950    8.113    30.837   0.033      30.804
bank row and data        1.725     0.442    1.283    0.226      1.057
ring receive entries     1.539     0.158    1.382    0.043      1.339
ring send entries        1.030     0.088    0.941    0.034      0.907
DMA descriptors          0.662     0.035    0.627    0.004      0.622
network queue entries    1.372     0.328    1.044    0.294      0.749
configuration            0.020     0.000    0.020    0.000      0.020
======================== ========= ======== ======== ========== ========

The macros fell from 38.95 to 8.11 mW, a little under the 9 mW planned, and
the register groups saved 4.7 mW net against about 4 mW planned. The
network queue entries saved least for their size: their gated trees cost
0.29 mW, since each entry's 162 or 163 registers spread over the east strip.
The row and data gates saved 1.06 mW, against the 1.5 mW of the plan, as
their gated trees of about 30 cells each cost 0.23 mW.

The drop at the committed bump file was 0.58% on VDD and 0.77% on VSS. The
six bump offsets and the bound with 2.0 mW on every macro were not run on
build 1.

5 Clock tree of build 1
=======================

``scripts/gate_arrivals.tcl`` on build 1 at SS gives each gated branch's
arrival against the 4,295 free registers (mean 414.1 ps, 396.6 to 448.7):

========================== ========== ============ ============ ===========
gates                      gate clock registers'   vs free      enable
                           pin, ps    mean, ps     mean, ps     slack, ps
========================== ========== ============ ============ ===========
ring receive entries       296 to 338 434 to 459   +20 to +45   +9.1
ring send entries          306 to 320 433 to 449   +19 to +35   +418.8
network queue entries      290 to 309 431 to 454   +17 to +40   +181.0
DMA descriptors            319 to 333 435 to 451   +21 to +37   +500.8
bank row and data          326 to 343 440 to 455   +26 to +40   +208.8
register file              295 to 296 438 to 448   +24 to +34   +169.2
========================== ========== ============ ============ ===========

Each register gate drove a tree of its own, an H-tree of three or four
levels (a root, 8 and 16 buffers) over registers spread along a datapath,
120 to 150 ps at SS below the gate. The builder then delayed the free
registers to meet those branches, so insertion rose about 50 ps over run
9's, and the gated branches still came out 17 to 45 ps late.
``scripts/trace_hold_buffers.tcl`` sorts build 1's hold buffers by where
they lead: memory network input 1,029 (run 9: 497), return channel 896
(328), ring wraps 461 (255), bundle link 246 (108), SRAM inputs 567 (2),
lane E1 operands 88 (584), scan inputs 95 (24) and other 878 (10). The
likely cause is the late capture clock of the gated registers and the
wider spread of arrivals, but the paths were not traced one by one.

The tree stage of build 1 already showed it: the clock report on its
``4_cts.odb`` (placement parasitics) gave insertion 458.7 ps and skew
67.1 ps at SS. The builder's latency balancing inserted 8 delay buffers
there, against 1 in the tile's tree stage of release 1.1's rebuild.

Build 2 tried a fix in the tree stage (commit d0ea648): each register gate
was copied, with the same enable and test enable, for every cluster of 20
of its registers, found by halving the registers' box along its longer
side, and each copy placed at its cluster's centre, so that it would be a
leaf of the register tree. The 57 register gates became 437. The result at
the tree stage was worse:

============================== ============ ============
tree stage, SS, estimates      build 1      build 2
============================== ============ ============
insertion mean, ps             421.2        447.5
insertion max, ps              458.7        487.3
register skew, ps              67.1         71.3
latest register                ring receive ring receive
                               read pointer read pointer
delay buffers of the builder's 8            22
latency balancing
setup after the stage's repair -5.8         -40.6
============================== ============ ============

The latest register in both is a free one, so the gated branches alone do
not set the insertion. The builder balances the gated nets' latency with
delay buffers ahead of them, and more gated nets brought more of them; the
copies' branches came out -28.7 to +9.8 ps from the free mean (median 6.8
ps late). Build 2 was stopped at global route, and the copies were taken
out of the flow again, so the committed flow builds build 1. A trial of
the builder's ``-delay_buffer_derate 0`` on build 2's settings still
inserted 22 delay buffers and was stopped in the tree stage.

The root of build 1's tree shows where the insertion went. The builder
makes two trees below the clock port, one for the clock gates
(``clkbuf_0_clk``) and one for the registers (``clkbuf_regs_0_clk``), and
balances them. In the tile's tree stage (release 1.1's rebuild) both hang
on the port. In build 1 the register tree hangs behind two BUFx24 delay
buffers of that balancing (``delaybuf_6_clk``, ``delaybuf_7_clk``), so every
free register carries them, and the tree stage then tapped five banks'
SRAM clocks between those buffers and the register root, and bank 3 at the
port itself, to give the bank gates their lead. A trial that removed the two
buffers after the builder (``build/lp_t4``) stopped in the tree stage
("bank 0 finds no tree level 35.0 ps ahead of its registers"): without them
no tree net is early enough for the SRAM buffer and the bank gate in series.

The next attempt therefore needs two changes together: gated trees that
the builder need not balance with delay at the register root (shallower
gated branches, or gates timed as registers), and a shorter macro clock
path, with the bank gate driving its macros straight from the tap rather
than after the SRAM clock buffer. Neither was run.

6 Function
==========

``make lp-lockstep`` simulates every bench run on both RTLs. Verilator runs
the locked bench with a recorder bound into the tile, which writes the
tile's inputs and outputs every cycle; Icarus then replays the recorded
inputs on the low-power RTL and on the late change's RTL with registers and
macros starting unknown, and compares every output bit in four-state values
at every falling edge and before every rising edge. All 12 runs were
identical (3,409 cycles of the workload, 3,612 of ``isa``, 531 to 2,122 of
the others). ``make lp-lockstep-selftest`` applies
``tests/cases/lockstep_bad_enable.patch``, a bank data gate enabled by the
load/store select alone, and the comparison failed on all 12 runs
(for example ``net_out_valid`` at cycle 276, unknown against 1).

Weaknesses of the comparison: an unknown on both sides compares equal, and
most of ``net_out_data`` is unknown beside a deasserted valid until a queue
entry is first written; inputs are never unknown after the first cycle;
``scan_en`` is low in every run, so the gates' test enable is not
exercised; and every faulty enable tried also failed the bench itself, so
the lockstep caught nothing that the bench missed.

7 Open
======

The items below were written after build 1; section 10 gives what build 3
changed. Build 3's clock tree met its limits, so the first item stands for
build 1 only.


- The tree: register skew 66.4 ps and insertion 463.0 ps at SS on build 1,
  against 50 and 450 ps, and the hold (-7.0 ps) and slew (338.9 ps) misses
  that sign-off found. No build passes yet.
- 4,260 hold buffers against run 9's 1,832.
- No ``--record`` run, no row in ``runs/signoff.csv``, no view check, no
  section in the hand-off document, and the own checks ran on build 1 only
  in part (section 8).
- Release 1.2 is not made.

8 Own checks and drop on build 1
================================

These ran on build 1's final database (a copy in ``build/lp_build1``), by
the scripts directly, since the make targets would build the tile again:

- floorplan check: passed, once it allowed a bank's own row and data gate
  in its bank channel (the check failed first on the gates of banks 0 to 4,
  which the placer put beside their registers); it still fails on its bad
  input;
- cell counts: 69,027 placed cells, 16 macros, 0% SLVT, passed;
- clock report: failed at SS, TT and FF on register skew (66.4, 60.0 and
  56.4 ps) and at SS on insertion (463.0 ps); the SRAM leads passed at
  every corner (section 4);
- scan shift through the final netlist: every one of the 11,422 flops,
  gated ones included, on the 8 chains (``scripts/scan_shift.sh``), and
  the copy with one scan input tied low failed as it must;
- hold buffers: 4,260, 95 on scan paths (section 5);
- reset check of the patched RTL (``scripts/reset_xcheck.sh`` on
  ``build/lp/tree``): passed.

The drop was judged at the six bump offsets of ``runs/grid_offsets.rst``,
each ``--only ir`` with its own bump file and ``--out``
(``build/signoff/lp1_ir_*``), on the workload's power and with 2.0 mW added
to every macro (``signoff/vpe_tile_lp_bound.toml``,
``build/signoff/lp1_bound_ir_*``). The drop in % of the supply is given
below as VDD, VSS.

=========== ============== ==================
offset      workload       2.0 mW a macro
=========== ============== ==================
0, 0        0.673, 0.555   0.691, 0.563
0.25, 0.25  0.613, 0.578   0.618, 0.584
0.5, 0.5    0.591, 0.760   0.661, 0.788
0.75, 0.75  0.573, 0.663   0.592, 0.669
0.5, 0      0.575, 0.770   0.664, 0.809
0, 0.5      0.675, 0.572   0.695, 0.574
=========== ============== ==================

Every figure is within 2%. Under the bound, offset 0.5, 0 gives the largest
drop of any rail (0.809% on VSS), and the bump file made at that offset
from build 1's grid equals the committed ``signoff/vpe_tile.bumps.toml``,
so the committed file is the worst under the bound. The worst VDD figure is
0.695% at 0, 0.5. These rest on the typical-only macro view and are
estimates, and they belong to build 1, not to a signed-off database.

9 Tree stage of build 3
=======================

Build 3 (commit 03d141a) was synthesized and placed again from the same
sources as build 1 and runs its own tree stage, ``lowpower/cts.tcl``, which
wraps the tree builder's command and then runs the tile's stage
(``flow/scripts/cts.tcl``) unchanged, so the tile's, the late change's and
the grade's builds read the same files as before. The configuration picks
the stage by ``CTS_SCRIPT`` in ``flow/flow.mk``; the tile's stamp lists the
same files as before.

Every trial below started from build 3's placed database, ran the builder
with the tile's settings but for the change named, and was read on
placement estimates at SS before the tile's gated-branch loop, SRAM clocks
and repair (``build/lp_raw``, ``build/lp_t1`` to ``build/lp_t10``). The
figures are the register clock pins' late arrivals in ps; "gated" is each
gated branch's mean less the free registers' mean.

================================ ========== ============= ============== =============
builder setting                  free mean  free          gated          all
================================ ========== ============= ============== =============
tile's (build 1's flow)          345.5      329.6 - 370.3 -9.9 - +22.8   329.1 - 371.6
``-balance_levels``              345.5      329.6 - 370.3 -9.9 - +22.8   329.1 - 371.6
no dummy loads                   343.7      327.9 - 365.0 -11.1 - +21.9  325.7 - 369.7
leaves of 12 within 25 um        359.1      346.9 - 379.5 -23.5 - +9.2   329.1 - 379.5
ICGx2 register gates             324.3      308.3 - 349.0 -3.0 - +26.1   308.3 - 353.2
ICGx2, leaves 16 within 30 um    337.1      305.9 - 355.5 -15.8 - +13.3  305.9 - 355.5
ICGx2, leaves 12 within 25 um    337.8      325.6 - 358.2 -16.6 - +12.6  314.8 - 358.2
ICGx2, leaves 10 within 20 um    337.9      324.4 - 359.4 -16.7 - +12.5  314.8 - 359.4
the tile, on its own placement   339.1      329.7 - 352.1 -26.2 - 0.0    309.9 - 352.1
================================ ========== ============= ============== =============

Two findings set the stage. The register gates' ICGx1 took about 40 ps to
drive the root buffer of its subtree; as ICGx2 the gated branches came
about 20 ps earlier, and the builder put 21 ps less delay ahead of every
free register. And the 4,295 free registers, thinner than the tile's,
spread 40.7 ps under the tile's leaves of 20 flops within 40 um, against
22.4 ps for the tile's own free registers; leaves of 12 within 25 um
brought that to 32.6 ps, for registers 9 ps later.

Trials that changed the tree after the builder, each stopped at the tree
stage:

- the gates taken off the gates' tree and hung on the register tree at the
  level that met their targets: the gates needed the upper levels, whose
  nets span the die, and the free mean went from 283 to 392 ps;
- the same, restricted to regional register tree nets with at most two
  gates each: no such net was early enough for the ring receive gates;
- the gates hung higher on the gates' own tree, or the late ones moved a
  level up: the upper nets were loaded, and the latest gated branch went
  from +24.6 to +54.0 ps;
- the free tree's leaves resized, or padded with a BUFx2, toward the mean:
  the latest register moved from 349.0 to 366.0 ps (a BUFx2 ahead of a
  leaf added 40 to 50 ps) or from 371.6 to 377.5 ps (larger leaves loaded
  their parents).

The stage that build 3 runs therefore widens the register gates to ICGx2,
runs the builder with leaves of 12 within 25 um, takes the builder's seven
delay buffers out of the gates' tree and gives the two late gated branches'
gate-tree buffers the next larger size, which gave, on the same estimates:

======================================== ========== ============= ============== =============
step                                     free mean  free          gated          all
======================================== ========== ============= ============== =============
builder                                  337.8      325.6 - 358.2 -16.6 - +12.6  314.8 - 358.2
delay buffers of the gates' tree out     337.8      325.6 - 358.2 -30.5 - +11.0  305.3 - 358.2
two gate-tree buffers larger             337.8      325.6 - 358.2 -44.5 - +5.1   293.1 - 358.2
======================================== ========== ============= ============== =============

The tile's gated-branch loop then padded the early branches, and every
gated branch ended within 10 ps of the free mean.

That first tree stage of build 3 stopped in the SRAM clocks: "bank 3 finds
no tree level 35.0 ps ahead of its registers" (FLW-10). Build 1 had found
room for bank 3 only at the clock port, behind the builder's two delay
buffers ahead of the registers; build 3 has one. Its database saved before
the SRAM clocks (``build/lp_t11``) showed why. Each bank's chain is the
tile's SRAM clock buffer at the bank's macro pins, then the bank gate; the
taps with room for it are the register tree's upper nets, which sit at the
die's centre or on the clock port's side, 117 to 170 um from bank 3, whose
bank channel is at the far side. The lead of bank 3's macros over its
registers at FF, for some taps, gates and chains:

========================== ================ ================ ================
tap                        gate             after the buffer gate at the tap
========================== ================ ================ ================
``clknet_0_clk_regs``      ICGx4            8.9              17.0
``clknet_0_clk_regs``      ICGx8DC          23.8             31.9
``clk_regs``               ICGx4            25.4             33.3
``clk_regs``               ICGx8DC          40.3             48.1
``delaynet_7_clk``         ICGx4            27.0             34.5
``delaynet_7_clk``         ICGx8DC          42.0             48.8
========================== ================ ================ ================

The ICGx8DC drives the two macro clock pins 15 ps faster at FF, which
gives bank 3 room on ``clk_regs`` with the tile's chain unchanged, so the
stage widens the bank gates to ICGx8DC and keeps the buffer, which the
ECO's SRAM clock steps move by name. Taking the buffer out of the chain
would give 8 ps more.

The second tree stage of build 3 then ran through (``build/lp/pnr`` at
commit 03d141a with the ICGx8DC) but its clock report on placement
estimates failed: register skew 102.3 ps and insertion 427.4 ps at SS,
70.4 ps at FF, and five banks 13 to 24 ps ahead at FF. The SRAM taps were
the register tree's top nets, 5 to 7 levels above the banks' leaves, and
their long wires loaded them: the root nets' input slew reached 95 to 122
ps at SS, every register came later (mean 362.2 against 337.8 ps), and the
leaves below the most loaded branch 60 ps later than the mean. The
tile's own SRAM taps sit lower, since its chain has no gate.

The SRAM clocks therefore hang on a trunk of their own, which the tile's
stage builds when a configuration sets ``flow_sram_trunk`` (the tile, the
late change and the grade do not): a BUFx24 on the clock port's net
beside the register tree's root, driving one BUFx24 for each row of
banks, 20 um from the row's SRAM clock buffers toward the die's centre,
which drives the row's SRAM clock buffers. On the database saved before
the SRAM clocks (``build/lp_t11``), with one trunk BUFx24 alone the banks
were only 15 to 32 ps ahead at FF (its star of long wires); with the row
buffers as BUFx24 they were 35.5 to 49.1 ps ahead at FF (31.0 to 44.5
with BUFx12f), and the registers' spread stayed 331.1 to 363.7 ps at SS.
The tile's SRAM section, run with the trunk on that database, put every
bank 36.2 to 49.3 ps ahead at FF and 61.8 to 90.3 at SS (bank 3 on the
trunk's own net, banks 1 and 3 with one delay buffer).

10 Build 3
==========

Build 3 ran the tree stage of section 9 (commit 9a88a5e) through routing,
the two ECO rounds, the port stage and the GDS in 84 minutes from the
placed database. Global route had no overflow (setup +5.3 ps, hold +8.0 ps
on its estimates), and detailed routing ended with no violation. The ECO's
first FF session found the gated branches within -13.9 to +9.7 ps of the
free registers' mean at SS, and the SRAM clocks 113 to 146 ps ahead at SS
on routed wires, against 62 to 90 on placement estimates; the ECO added one
to three delay buffers a bank. Its final database is kept in
``build/lp_build3``.

The own clock report (``scripts/clock_report.tcl``) on build 3 passed at
every corner:

====== ============== ============= ==================
corner insertion, max register skew SRAM lead
====== ============== ============= ==================
SS     367.1 ps       44.7 ps       77.5 to 96.9 ps
TT     276.4 ps       35.8 ps       66.5 to 82.2 ps
FF     228.7 ps       34.8 ps       60.6 to 74.6 ps
====== ============== ============= ==================

against build 1's 463.0 ps and 66.4, 60.0 and 56.4 ps. The cell count
passed (66,388 placed cells, 16 macros, 0% SLVT), and there are 1,461 hold
buffers, 77 of them on scan paths, against build 1's 4,260 (95) and run
9's 1,832 (26) (``scripts/count_hold_buffers.tcl``).

``signoff run signoff/vpe_tile_lp.toml`` on build 3
(``build/signoff/lp3_full``) ended SIGNOFF FAIL with 18 checks passed.
Setup was +19.0 ps at SS; bench, coverage, mutants, DRC, LVS, routing,
electrical, clocks, SDC, exceptions and the grid passed. Most failures
have one cause: the SRAM trunk's buffers carried the names of their own
nets (``sram_clock_trunk``, ``sram_clock_row_lower``,
``sram_clock_row_upper``), so the final netlist holds a cell and a wire of
one name, which the command's Yosys steps refuse ("Cannot add cell
sram_clock_row_lower because a signal with the same name was already
created"): gate-level simulation, equivalence, RTL, structure, crossings,
power and IR drop could not run, and extraction left the three nets
without parasitics. Commit fd7923e names the buffers apart, and build 4
builds again from the tree stage with that change. Goals failed for want
of the power figure, and record for want of a row.

One failure is the layout's own: hold -0.67 ps at SS in both modes, from
``row_in_data[32]`` to ``u_row_ring.u_recv.g_entry[5].value[32]``, one
endpoint. The routed ECO mends hold at FF only. The low-power tile's port
stage (``lowpower/eco_ports.tcl``, on the tile's) therefore gives delay
buffers to every endpoint that an SS session (``lowpower/hold_ss.tcl``)
finds under 3 ps of hold on the ECO's extracted database. Its first run on
build 3's ECO database crashed in the SS session (a setup query between
hold paths left them dangling); the script was changed to read the hold
paths first, and on build 3's ECO database it then found the same path at
-0.67 ps and one at +2.46 ps, and gave each a buffer.

Build 4 (commit fd7923e, from the tree stage; its port stage run again at
1945f62 with the SS hold step, which found no endpoint under 3 ps) has the
buffers named apart from their nets. Its clock report, run by the script
directly, gave SRAM leads of 124 to 168 ps at SS against 120, but that
figure is void: the script reuses the extraction it finds beside the
database (``6_final.clock.spef``), which the make target deletes first, and
it read build 3's. Build 4 was not judged again on its own extraction.
Its final database is kept in ``build/lp_build4``; its sign-off runs were
stopped on that void figure. It has 1,571 hold buffers, 77 on scan paths
(from the database, not the extraction).

Build 5 (commit ca8cc05) runs the ECO again on build 4's routed database
with the settings that the 1.0 GHz grade uses (``lowpower/eco_settings.tcl``):
delay buffers after a bank's SRAM clock buffer, so that the trunk's nets
keep their pins and routes, and the lead judged on late arrivals. The
change was made on build 4's void figure; its ECO then moved no tap and
added no SRAM delay, measuring every bank 50 to 98 ps ahead at SS. The
clock report on build 5, with its own extraction, passed at every corner:

====== ============== ============= ==================
corner insertion, max register skew SRAM lead
====== ============== ============= ==================
SS     367.2 ps       44.6 ps       50.1 to 98.2 ps
TT     276.5 ps       35.8 ps       38.9 to 76.9 ps
FF     228.7 ps       34.8 ps       33.5 to 65.3 ps
====== ============== ============= ==================

It has 1,450 hold buffers, 76 of them on scan paths, against run 9's
1,832 (26); the SS hold step found no endpoint under 3 ps.

Build 3's clock nets on M4 and M5 after routing (from its final report):
the register tree's trunks in the core and the SRAM trunk's row nets along
the bank channels, above and below.

.. image:: low_power_clock_tree.png
   :width: 320px

11 Sign-off of build 5
======================

``signoff run signoff/vpe_tile_lp.toml --record`` on build 5
(``build/signoff/lp5_record``, commit 444e3c2) ended SIGNOFF PASS with 28
checks passed, ``signoff/pending`` empty, and wrote the low-power tile's
rows in ``runs/signoff.csv``. The run beside it without ``--record``
(``build/signoff/lp5_full``) passed the same 28 checks and failed only
record, for want of those rows. Setup +19.0 ps and hold +4.1 ps, the worst
over both modes at SS, TT and FF. Power on the workload at TT is 32.40 mW
against the limit of 45 and release 1.0's 71.60 mW (an estimate: typical
macro view): clock 4.81, sequential 7.59, combinational 11.88, macro 8.12
and leakage 2.12 mW. The clock part is 0.90 mW above build 1's 3.91, for
the wider gates and the SRAM trunk; the saving by group on build 5 was not
computed.

Not run on build 5 at the close of this record: the views and their check,
the own checks by ``make lp-own-checks`` (the clock report and the hold
buffer count above ran by the scripts directly), the drop at the six bump
offsets and under the bound, extra DRC draws, and the power by group.
