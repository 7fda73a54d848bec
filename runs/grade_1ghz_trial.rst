=============================================
Grade 1.0 GHz: trial placement and first fixes
=============================================

.. ===========================================================================
.. grade_1ghz_trial.rst : gap at 1,000 ps by path group, and the fixes
.. ===========================================================================

1 Runs
======

Three placements of the full grade were made in the grade's own build
folders, each from its own synthesis, all with the grade's design file (the
late change's bank select), the grade's constraints (1,000 ps, budgets of
the grade's limits, no bank-select margin) and the flow scripts of the tile.
Timing is at SS in the flow mode, with scan flops, clock gates, 5% derates
and 35 ps setup uncertainty, on estimated parasitics and an ideal clock.
Placement repair works to a 30 ps setup margin, as on the tile.

===== ============ ============================================= =========
trial commit       change                                        synthesized
                                                                 cells
===== ============ ============================================= =========
0     ffbb33d      the tile's settings, synthesis for 1,000 ps    70,917
1     3969259      every mapped gate LVT, SLVT in setup repair    70,975
2     (not kept)   trial 1 and each lane's own control registers  72,136
===== ============ ============================================= =========

Trial 1 is the grade's flow. Trial 2 was measured on a copy of the lane
with its control registers kept apart and was not committed.

2 Gap before any fix
====================

Trial 0 measured the gap. The table below gives the worst slack of each
path group in ps and the count of failing endpoints, first on the global
placement (port buffers in place, before any repair), then after the flow's
placement repair, which at 1,000 ps swapped 1,627 RVT gates to LVT and
sized 313 up. The groups are those of ``flow/scripts/report_place.tcl``.

============================== ================ ================
group                          global placement after repair
============================== ================ ================
E3 align into E4               -118.6 (208)     -6.2 (17)
E4 add, round and write        -37.1 (176)      -7.9 (24)
A, bank select                 -112.9 (7)       +48.6
A, bank input registers        -216.7 (829)     +5.3
M, SRAM inputs                 +721.1           +714.1
X, SRAM read to load/store     +156.0           +175.7
X, SRAM read to DMA            +2.5             +5.5
barrier release                +168.9           +169.2
ports, inputs                  -128.0 (1,966)   -12.1 (34)
ports, outputs                 +39.7            +29.1
all                            -216.7 (3,449)   -12.1 (83)
============================== ================ ================

The bank input registers start worst because the select of each bank's
data and row multiplexers is not yet buffered at global placement. The
bank-select paths proper start 113 ps short, close to the 100 ps that the
plan expected without the tile's 80 ps margin (finding G4), and repair
recovers them fully. The X paths to the DMA side keep 5.5 ps, where finding
G5 expected a shortfall of about 165 ps. That estimate scaled run 8's worst
routed path. The same table on the tile's own placement (release 1.0,
1,176 ps) gives these paths 173.4 ps, and 1,000 ps takes 176 ps of it, so
they start near zero with the macros' clock still ideal. Placement repair began at -179.7 ps with 4,560 failing endpoints and ended
at -12.1 ps and -310 ps TNS.

The worst path after repair runs from ``net_out_rsp_ready`` through 12
cells into the network output register, and five of its gates are still
RVT::

     2    2.2   34.6   38.5  514.9 ^ _074128_/Y (AND3x1_ASAP7_75t_L)
     3    2.3   24.6   66.3  581.3 v _074130_/Y (XNOR2x2_ASAP7_75t_R)
     2    2.0   32.4   59.1  640.4 v _074136_/Y (OR3x1_ASAP7_75t_R)
     2    1.5   46.0   20.7  661.0 ^ _074137_/Y (OAI21x1_ASAP7_75t_R)
    22   21.3   51.0   41.9  803.3 v place16512/Y (BUFx6f_ASAP7_75t_R)
     1    0.7   20.8   90.4  893.6 v _076194_/Y (OA211x2_ASAP7_75t_R)
                                -12.1   slack (VIOLATED)

The worst E3 path starts at lane 3's ``e3_snoop``, which flat synthesis
shares among all four lanes, and spends 216 ps in its buffer tree before the
first gate of the align::

     4   20.3   69.2   74.2   74.2 v u_lane3.e3_snoop$_DFF_P_/QN (SDFHx4_ASAP7_75t_L)
     6   11.7   19.4   40.8  115.0 v place20800/Y (BUFx12f_ASAP7_75t_L)
    24   22.1   43.3   38.3  153.3 v place20799/Y (BUFx6f_ASAP7_75t_L)
     3    1.7   17.5   62.9  216.2 v place20797/Y (BUFx2_ASAP7_75t_R)
                                 -6.2   slack (VIOLATED)

3 Causes and fixes
==================

LVT. The tile's synthesis maps three quarters of its gates to RVT (52,140
of 70,917) and leaves placement repair to swap the critical paths to LVT.
At 1,000 ps repair stops with RVT gates still on the worst paths. The grade
bars RVT from mapping (``grade_1ghz/config.mk``), so 70,947 of 70,975 gates
are LVT and RVT serves only the RTL's clock gates. The specification puts
no bound on LVT.

SLVT. The grade's settings let setup repair use SLVT at placement, after the
tree and after global route, and the routed ECO swap to SLVT where the tile
swaps to LVT. The share is reported after each repair and is held under the
specification's 25% by the cell count. Placement repair then needed 631
swaps to SLVT (0.9% of the cells).

Own lane control registers, tried and dropped. Trial 2 kept each lane's
control registers apart (``keep`` on their processes), so that the E3 snoop
select fans out inside one lane. The placement got worse, not better: E3 into
E4 fell from +26.1 to +6.7 ps, repair started at -178.1 ps against -143.4 ps,
and synthesis gave 1,161 more cells. The shared select is not what limits E3
once its gates are LVT, so the change was not kept.

4 Before and after
==================

The worst slack of each group in ps after placement repair, with the count
of failing endpoints, is given below.

============================== ========== ========== ==========
group                          trial 0    trial 1    trial 2
============================== ========== ========== ==========
E3 align into E4               -6.2 (17)  +26.1      +6.7
E4 add, round and write        -7.9 (24)  +21.0      +16.6
A, bank select                 +48.6      +93.4      +143.1
A, bank input registers        +5.3       +32.5      +41.3
M, SRAM inputs                 +714.1     +712.7     +717.4
X, SRAM read to load/store     +175.7     +283.2     +247.9
X, SRAM read to DMA            +5.5       +114.7     +44.0
barrier release                +169.2     +162.5     +124.7
ports, inputs                  -12.1 (34) +17.9      +10.8
ports, outputs                 +29.1      +37.8      +63.9
all                            -12.1 (83) +17.9      +6.7
repair start                   -179.7     -143.4     -178.1
TNS after repair               -310.0     0.0        0.0
SLVT cells                     0          623        984
design area um2                21,598     21,445     n/a
============================== ========== ========== ==========

Trial 1 placed the grade within the 5% (50 ps) of the period that routing
may start from, with every group positive. Its worst path is the row ring
tap from ``row_in_hops[0]`` into receive FIFO entry 2, which starts at the
grade's 358 ps input budget.

5 Not checked
=============

Placement slack rests on estimated parasitics and an ideal clock, and the
typical-only SRAM view makes the M and X figures estimates. Trial 1 reports
slew misses of up to 102 ps on the scan-enable pins of bank 0 and 1 data
registers at placement, which the tree stage's repair is left to mend. Hold
and the fast corner are not judged at placement.
