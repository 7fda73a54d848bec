=====================================
vpe_tile design review of the plan
=====================================

.. ===========================================================================
.. design_review.rst : review findings, fixes and the checks that cover them
.. ===========================================================================

1 Scope
=======

The plan was reviewed twice before design work by reviewers with no part in
it, who had only the requirements and the plan. They worked concrete cases
through it and recomputed its budgets. Each finding below gives the failing
case, its severity, the fix now in the specification and the testbench run,
model or flow run that covers it. Testbench runs are named by their plusargs.

2 First review
==============

The first review looked at ordinary operation, limits and mode changes, and
budgets. Its findings are listed below.

==== ========================================= ======== ============================================ ==========================================
id   failing case                              severity fix                                          covered by
==== ========================================= ======== ============================================ ==========================================
O1   all-gather on a row: 3 of 7 first-lap     high     lossless rings, ``got`` mask, blocking and   +test=ring, ring message model
     words meet a full FIFO and are dropped             re-send in the same slot
O2   a put's last beat not yet in the target's high     FENCE after the last WRITE, put complete on  +test=dma, DMA completion model
     banks when the reader passes the barrier           FENCE_ACK, get beat counted when written
O3   ring hop took two registers, hop of 2     high     the outgoing register is the only forward    FIGURE row_hop_cycles and col_hop_cycles,
                                                        register, the input feeds the tap directly   ring input paths in placed timing
O4   sends ran at half rate behind a 2-entry   medium   4-entry send buffers                         +test=ring (16 back-to-back sends)
     send buffer
O5   bank output register made the load        medium   no bank output register, crossbar in X       FIGURE load_to_use_cycles, X paths in
     latency 5                                                                                       placed timing
L1   a reset tile removed tile 0's words       high     ``hops`` counts down from 7, no source       +test=ring (reset with words in flight)
     (configured index cleared by reset)                index or reset state needed
L2   a release while the next bundle waited    high     release clears ``barrier_arrive``, which     +test=barrier
     was lost and the barrier hung                      holds it until the next bundle issues
L3   late replies after a reset completed a    high     REPLY tags with slot and epoch, unmatched    +test=dma (reset with a get in flight)
     new transfer in the same slot                      replies dropped with an error flag
L4   a streaming sender starved the next tile  high     reservation after 8 cycles of waiting        +test=ring (streaming neighbour)
L5   ready stayed high for one cycle into      medium   ready flops cleared by the first reset       +test=reset
     reset and a transfer was lost                      register
B1   one-cycle FP32 accumulate did not fit     high     two-stage add, accumulation issues two       +test=workload (FIGURE mac_per_cycle),
     (36 gate levels, 266 ps short)                     cycles after its producer                    E3 and E4 in placed timing
B2   IR drop over the macro rows about 3.7%    high     bumps fed as pad footprints, denser M7 to    sign-off ir check
                                                        M9 over the macro rows
B3   port times did not add up across an       medium   output delay of period less uncertainty      sign-off sdc and slack checks
     abutment (1,442 ps against 1,141 ps)               less the neighbour's input budget
B4   cell estimate without tree, hold and      medium   estimate with allowance, sizing on the       cell counts in the runs table
     repair cells                                       placed count
B5   SRAM hold under-planned, two buffers on   medium   SRAM clock pins set at least 30 ps ahead     SRAM clock lead in ``make clock-report``,
     each of 1,184 macro inputs                         of the bank registers at FF                  sign-off hold at FF
==== ========================================= ======== ============================================ ==========================================

3 Second review
===============

The second review worked cases across the cluster, the ring protocol, DMA
completion, the network and the barrier. Every case held for the plan, and
each fix below is in the specification.

==== ========================================= ======== ============================================ ==========================================
id   failing case                              severity fix                                          covered by
==== ========================================= ======== ============================================ ==========================================
S1   a row's ring cannot close: 1.56 mm of     high     a registered return path through every tile  +test=ring (lap of 16 through the return
     wire in 0 ps, no route above M7                    with its own ports, lap of 16 slots          ports), return-path ports in placed timing
S2   a sender's words arrive W1, W3, W2 after  high     refused word remembered by slot, no new      ring message model with three words a
     refusals, with no error                            injection while an own word is on a second   sender, +test=ring (refusal case)
                                                        lap
S3   DMAWAIT releases while an older get from  high     in-order retirement, a transfer counts as    +test=dma (slow and fast source),
     a slow source is still being filled                incomplete until all older ones complete     DMA completion model
S4   two tiles writing to each other deadlock  high     response class with its own ready in both    +test=network (stuck request class),
     on FENCE and FENCE_ACK                             directions, responses never wait             DMA completion model
S5   replies from before a reset accepted by a high     GENERATION written after reset, carried in   +test=dma (reset, new generation),
     new transfer in slot 0                             every reply tag, DMAQ held until written     DMA completion model
S6   back-to-back barriers give no visible     medium   BARRIER issues only with ``barrier_arrive``  +test=barrier (back-to-back barriers)
     second arrival                                     low, so it is low for at least one cycle
==== ========================================= ======== ============================================ ==========================================

4 Review of the closure and the late change
===========================================

A third review read the requirements, the plan for closure and the late
change, and the design as built after the first complete sign-off run
(run 8). Its findings are listed below.

==== ========================================= ======== ============================================ ==========================================
id   failing case                              severity fix                                          covered by
==== ========================================= ======== ============================================ ==========================================
R1   a RECV stream takes two thirds of a word  high     six-entry receive FIFOs, as many entries as  +test=ring +phase=rate (FIGURE
     a cycle: the receive loop is six cycles            the loop has cycles                          ring_words_per_cycle, goal at least 1.0)
R2   the late change's configuration cannot    high     shared entries in                            sign-off of ``signoff/vpe_tile_eco.toml``
     include the tile's, and would lose                 ``signoff/vpe_tile.common.toml``, a design   on the late change of run 9 (equiv, rtl,
     modes, scan ports and allowances                   file of its own for the patched tree         bench), ``runs/late_change.rst``
R3   the bank-select XOR costs more than the   high     flow-mode max delay 80 ps under the period   bank-select slack of run 9 before and
     62.5 ps left on the DMA bank decode                on the bank-select paths of both ports       after ``make eco`` (``runs/late_change.rst``)
R4   the tile side is not a whole number of    high     M9 straps of each net every 10.8 um, no      ``signoff run --only ir`` at offsets none,
     bump pitches, so some tiles see bumps              bump moved, worst offset in the sign-off     quarter, half and three quarters, and half
     over the other rail's straps                       bump file                                    in x or y alone, on run 8 and on run 9
                                                                                                     (``runs/grid_offsets.rst``)
R5   the drop counted each macro at 4.3 mW     high     no macro power added to the Liberty's        sign-off power and ir of the runs of record
     (Liberty 2.3 mW plus 2.0 mW added)                 1.345 pJ a clock edge; the limits now give   (``build/signoff/record13``: 71.60 mW,
                                                        no macro figure at all                       1.143% VDD; ``build/signoff/eco_record13``:
                                                                                                     71.60 mW, 1.143% VDD), both SIGNOFF PASS
==== ========================================= ======== ============================================ ==========================================

The plan for closure named six classes of miss in run 8, each fixed at its
cause in run 9. They are listed below with the run that covers them.

==== ========================================= ============================================ ==========================================
id   miss in run 8                             fix                                          covered by
==== ========================================= ============================================ ==========================================
C1   ring receive rate two thirds of a word    six-entry receive FIFOs                      +test=ring +phase=rate
     a cycle (bench 0.204)
C2   IR drop 2.41% on VSS, bumps moved onto    M8 and M9 straps on a 10.8 um pitch for      sign-off ir of run 9, grid runs at four
     straps                                    each net, M8 doubled over the macro rows     offsets
C3   3,634 hold buffers on scan paths          chains stitched again after the tree in      hold-buffer count of run 9,
                                               clock-leaf order                             ``make scan-shift``
C4   register skew 90 ps at SS, SRAM leads of  delay buffers ahead of the register file's   ``make clock-report`` at SS, TT and FF on
     banks 0 and 4 at 124 and 122 ps at SS     clock gates, SRAM lead window of 35 to 50    run 9
                                               ps at FF in the tree stage, SS lead bound
                                               in the ECO stage
C5   bank-select margin 62.5 ps at SS          flow-mode max delay on the bank-select       bank-select slack in run 9's final report
                                               paths                                        and after ``make eco`` on run 9
C6   bench neighbours reserved during a        neighbour model follows interface 6.4,       +test=ring (gather, flow and reset phases),
     second lap, tap lines 147-148 never       directed disabled-receiver case, named       +test=dma, coverage of
     reached, counterexamples without cases    cases D1, D2 and R1 to R3                    ``rtl/vpe_ring_tap.sv``
==== ========================================= ============================================ ==========================================

5 Finding on the hand-off views
===============================

The read-back of the views against flat timing of the same port paths
(``make view-check``) found the models optimistic. The finding is listed
below.

==== ========================================= ======== ============================================ ==========================================
id   failing case                              severity fix                                          covered by
==== ========================================= ======== ============================================ ==========================================
V1   a top timing its port paths on the tile's high     an early and a late library for each         ``make view-check`` and ``make
     models passed paths that fail flat: up to          corner, arcs from the tile's derated timing  eco-view-check`` at SS, TT and FF: at most
     132 ps kind on setup and 109 ps on hold,           against the clock at the pin, one clock      8.4 ps kinder than flat on setup and 6.3 ps
     since the model held one set of late arcs          tree path that every arc adds back, input    on hold, failing over 10 ps;
     without derates, and an ideal latency at           edge budget as max_transition; the top       ``make view-check-selftest`` fails on the
     the pin was taken less the model's clock           reads them with read_liberty -min and -max   former model (``doc/handoff.rst``)
     tree path                                          and a propagated clock at the pin
==== ========================================= ======== ============================================ ==========================================


6 Review of the 1.0 GHz grade
=============================

The plan for the 1.0 GHz grade was reviewed before its first synthesis in
the same way. The findings are listed below.

==== ========================================= ======== ============================================ ==========================================
id   failing case                              severity fix                                          covered by
==== ========================================= ======== ============================================ ==========================================
G1   a parameter for the bank mapping left     high     every file that release 1.0 builds from      the grade's bench (strided rates 1.0 and
     the bench on the frozen mapping (strided           stays as it is; the grade's design file      1.0, ``build/signoff/grade_bench2``); the
     rates 0.858 and 0.150), and any edit of            lists the bank select made from the late     850 MHz databases and views of release 1.1
     the released bank select breaks                    change's patch                               against release 1.0's, byte for byte but
     ``make eco``                                                                                    dates (``runs/release_1_1.rst``)
G2   a changed rounding or a register moved    medium   no register moves; sign-off's equivalence    ``signoff run signoff/vpe_tile_1ghz.toml
     with its bypass passes the grade's own             check on the grade's configuration with the  -D synth=build/eco_ref/vpe_tile.v
     equivalence, RTL check and bench                   late change's synthesized netlist as its     --only equiv`` on the signed-off run g4
                                                        reference                                    (``build/signoff/grade_equiv_eco_g4``,
                                                                                                     ``runs/grade_1ghz.rst`` section 8)
G3   the size check allowed 1.5 times the      medium   ``size_ratio = 1.0`` in both limits files    the size check of every sign-off run; the
     100,000-cell ceiling                                                                            tile's 71,129 cells pass
                                                                                                     (``build/signoff/lock17``)
G4   the bank-select paths may start over      low      the grade's constraints keep no bank-select  the first placed run's path groups: -112.9
     100 ps short without the tile's 80 ps              margin; the plan says so                     ps at global placement, +48.6 ps after
     flow margin                                                                                     repair (``runs/grade_1ghz_trial.rst``)
G5   load-to-use of exactly 4 leaves X no      low      kept as locked: the grade is the released    the first placed run's path groups: X to
     reserve stage (about 165 ps short on the           function cycle for cycle                     the DMA side +2.5 ps at global placement,
     DMA side)                                                                                       +5.5 ps after repair
                                                                                                     (``runs/grade_1ghz_trial.rst``)
==== ========================================= ======== ============================================ ==========================================


7 Review of the low-power tile
==============================

The plan for the low-power tile was reviewed before its first synthesis in
the same way. The finding is listed below.

==== ========================================= ======== ============================================ ==========================================
id   failing case                              severity fix                                          covered by
==== ========================================= ======== ============================================ ==========================================
P1   the row and data gates' enables, the bank medium   the flow mode holds those enable pins to     placed timing of the first placement:
     decode that also feeds the bank enables,           the period less 130 ps in place of the       +39.4 ps under that bound
     had no room once the 80 ps bank-select             dropped margin; the group is judged at       (``runs/low_power.rst``, section 2);
     margin was dropped: the gate's setup is            placement and stays ungated if it cannot     build 1 at SS on routed parasitics: +208.8
     about twice a flop's and its clock runs            close there                                  ps (``scripts/gate_arrivals.tcl``); power
     80 to 95 ps ahead of the registers                                                              with the gates 32.24 mW
                                                                                                     (``build/signoff/lp_full``); not yet run:
                                                                                                     sign-off on a passing database, and the
                                                                                                     power without the group
==== ========================================= ======== ============================================ ==========================================
