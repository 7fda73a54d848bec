==================================================
Run 9: closure build from synthesis
==================================================

.. ===========================================================================
.. run9_closure.rst : the closure build, its fixes and its sign-off run
.. ===========================================================================

1 Run
=====

Run 9 built the tile again from synthesis with every fix of the closure
plan (flow at commit 506a501, RTL at 077d48d): the six-entry ring receive
FIFOs, the M8 and M9 grid for any bump offset, the 80 ps bank-select margin
of the flow mode, the gated-branch delays and SRAM lead window of the tree
stage, the scan chains stitched again in clock-leaf order, and the ECO
stage's delays on routed arrivals. Synthesis gave 71,145 cells (68,857 in
run 3), and the die stayed 208.44 um square at 48.4% starting utilization.
Global route had no overflow and detailed routing ended with no violation
after 13 iterations.

2 Causes and fixes
==================

Ring receive rate. A receive FIFO entry is held from the tap's capture to
the RECV's pop in X, six cycles, so four entries carried at most two thirds
of a word a cycle, and a refused word waited a lap. The bench's rate run
measured 0.204 on the frozen RTL and 1.000 with six entries
(``runs/rtl_freeze.rst``).

Power grid. The grid of run 8 moved bumps onto straps. The new M9 straps
repeat every 10.8 um for each net, so no bump moves, and M8 is twice as
dense over the macro rows. Judged on run 8's routed database at six array
offsets, the worst drop was 0.93% (``runs/grid_offsets.rst``).

Scan order and hold. The chains are stitched again after the tree, in the
order of the clock leaves::

    scan order: 11432 flops on 687 leaves, leaf changes 8623 before, 686 after
    scan order: chain wire 54534 um before, 33481 um after

The tree stage then inserted 1,762 hold buffers, of which 20 sit on scan
paths, against 5,307 and 3,576 in run 6.

Register skew. In run 8 the register file's gated branches arrived 30 to
85 ps ahead of the free registers at SS. The tree stage put one BUFx2 ahead
of each clock gate, which levelled them on placement estimates, but the
routed tile still had them 30 to 36 ps early::

    eco: u_regfile.g_entry\[0\].u_entry.u_gate.u_icg 30.8 ps ahead of the free registers at SS, 1 delay buffers added
    eco: u_regfile.g_entry\[1\].u_entry.u_gate.u_icg 35.2 ps ahead of the free registers at SS, 2 delay buffers added

The first ECO round added one or two more on routed arrivals, and the
second round found them within 12 ps. The tree stage's estimate and the
routed arrivals differ by about 40 ps on these branches, which the tree
stage does not yet model.

SRAM lead. The tree stage picked each bank's level for 35 to 50 ps at FF
on estimates. On the routed tile bank 1 read 25.7 ps at FF, so the first
ECO round moved it up to the root net and then added three delay buffers
for the SS bound, and bank 0 (123 ps at SS) took two. The second round
added one to bank 4 (110.6 ps at SS).

Port buffer. Stitching the chains again moved the head flop of chain 2,
and the scan order script removed the port buffer of ``scan_in[2]`` with
the old head's net. The first sign-off run on this database (stopped after
its electrical check) failed ``port_buffers`` on ``scan_in[2]``. A port
stage after the ECO rounds now buffers any input port that meets logic,
and found only that one.

Floorplan check. The own check traced a bank's input registers back from
the macro pins through four cells, and run 9 put a fourth cell between
bank 4's ``data_q[9]`` and its macro, so the check took that register for
a stranger in the channel. It now traces through up to eleven buffers and
inverters.

3 Before and after
==================

The table below compares run 8 and run 9. Sign-off figures come from the
run of record of each; the rest from the own checks named in the README.

==================================== ==================== ====================
quantity                             run 8                run 9
==================================== ==================== ====================
ring words a cycle (bench)           0.204                1.000
setup slack, worst, ns               +0.0112              +0.0053
hold slack, worst, ns                +0.0050              +0.0017
hold buffers, all                    5,525                1,832
hold buffers on scan paths           3,634                26
register skew at SS, clock report    90 ps                35.0 ps
SRAM lead at SS                      61 to 124 ps         53.1 to 90.8 ps
SRAM lead at FF                      45 to 75 ps          35.6 to 65.2 ps
IR drop VDD, VSS                     1.70%, 2.41%         1.07%, 0.97%
placed cells                         76,144               74,664
die                                  208.44 um            208.44 um
bank-select slack at SS              62.5 ps              117.3 ps
==================================== ==================== ====================

Run 8's IR figures carry 2.0 mW added to each macro and bumps moved onto
straps; run 9's come from the stand-in (section 4), since the limits then
gave a macro figure of 0, which the sign-off command refused and which was
then removed from the limits.

4 Sign-off
==========

The run of record (``signoff run signoff/vpe_tile.toml --record``, output
``build/signoff/full10``, flow at commit 506a501) ran every check in both
modes at SS, TT and FF. Its verdict is SIGNOFF OPEN: 26 checks passed, and
power and ir stand open because the limits then gave a macro figure of
0 mW, which signoff 1.6d refuses::

    error run: power.macro_mw: fakeram_256x64 must be a macro of the layout, with a power above zero

``make ir-standin`` (a target since removed) ran the same two checks on the same files with
0.001 mW a macro: 71.62 mW on the workload, and a drop of 1.07% on VDD (at
120.6, 166.6 um, under the high macro row) and 0.97% on VSS, both under the
1.6% aimed at. The limits' macro figure of 0 was refused by the sign-off
command and was then removed from the limits: the record run
``build/signoff/record13`` (commit d3a38c9) ran power and ir on run 9's
database with no macro figure and ended SIGNOFF PASS, 71.60 mW and a drop
of 1.143% on VDD and 0.897% on VSS at the bump array now committed (half a
pitch in x, ``runs/grid_offsets.rst``). The worst paths of each mode and
corner are below, in ns.

====== ====== ============ ============
mode   corner setup slack  hold slack
====== ====== ============ ============
func   SS     +0.0053      +0.0017
func   TT     +0.1737      +0.0055
func   FF     +0.2323      +0.0054
shift  SS     +5.2594      +0.0017
shift  TT     +5.4547      +0.0055
shift  FF     +5.5483      +0.0054
====== ====== ============ ============

The worst setup path at SS runs through the lanes' E3 to E4 add, and at TT
and FF from the column return register to its output port. The worst hold
path of every mode and corner runs from ``scan_in[2]`` through its new port
buffer into the chain head::

    Startpoint: u_lane3.e3_snoop$_DFF_P_
    Endpoint: u_lane2.e4_near_difference[24]$_DFF_P_           0.0053   slack (MET)
    Startpoint: scan_in[2]
    Endpoint: u_memory.u_dma_port.x_addr[11]$_DFF_P_           0.0017   slack (MET)

The other figures of the run: clock latency 341 ps, skew 35.6 ps, port
skew 16.8 ps, clock-pin slew 40.1 ps at TT, DRC and router violations 0,
LVS and routing pass, 74,664 placed cells at 52.4% utilization, coverage
99.7% of lines and branches, mutants 30/30 and 20/20, every goal met
(``bench_ring_words_per_cycle`` 1.000, ``die_area_um2`` 43,447). The own
checks passed on the final database: floorplan, cell counts, clock report
at SS, TT and FF, scan shift through 11,432 flops, bump feed points, reset
check, and each self-test failed on its planted fault. The view check
(``make view-check``) passed at every corner; its models read optimistic
against flat timing (``doc/handoff.rst``).

5 Not done
==========

The late change of the bank select was not tried on this database before
its sign-off run; the flow's own report gave the bank-select paths 117.3 ps
at SS against the 80 ps kept for it. It was built later on the same
database, rebuilt from an empty build folder, and left the load/store
bank-select paths at 47.9 ps after repair (``runs/late_change.rst``).
