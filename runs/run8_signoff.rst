==================================
Run 8: second ECO round, sign-off
==================================

.. ===========================================================================
.. run8_signoff.rst : two ECO rounds on the routed tile and the sign-off run
.. ===========================================================================

1 Run
=====

Run 8 rebuilt the ECO stage from the routed database of run 6 in two rounds
(flow at commit b20aff6). The first round repeated run 7's changes. The
second round, timed on the first round's result, found these misses at FF
and SS::

    eco: slew on net15476, driver place15477 BUFx16f_ASAP7_75t_L, buffer for 53 loads
    eco: setup -8.8 ps at u_lane2.e4_near_difference[16]$_DFF_P_/D, 11 cells faster
    eco: 52 hold buffers
    eco: 254 nets to route again

It made 10 lane paths faster (LVT, and drive 2 for cells of drive 1),
added 52 hold buffers at return channel and other inputs under 5 ps at FF,
and buffered the slow net of 53 loads among its loads. Detailed routing of
the 254 changed nets ended with no violation. The first round had already
sized the driver of the net of 53 loads to BUFx16f. The stage's first rule
for such a net would have put the new buffer beside the driver, leaving the
wire as long, so it was changed, before the round ran, to put the buffer
among the loads.

2 Sign-off
==========

The sign-off run (``signoff run signoff/vpe_tile.toml --record``, output
``build/signoff/full8``) ran every check in both modes at SS, TT and FF.
Every check passed but IR drop on VSS. Its verdict reads SIGNOFF FAIL only
because ``signoff/pending`` still held the slack and electrical rows of
run 7, which nothing failed under; they are removed. The worst paths of
each mode and corner are below, in ns.

====== ====== ============ ============
mode   corner setup slack  hold slack
====== ====== ============ ============
func   SS     +0.0112      +0.0070
func   TT     +0.1777      +0.0077
func   FF     +0.2485      +0.0050
shift  SS     +5.2700      +0.0070
shift  TT     +5.4631      +0.0077
shift  FF     +5.5667      +0.0050
====== ====== ============ ============

The worst setup path runs from the DMA port's crossbar select into the
network output register, and the worst hold path is a shift path between
two return channel registers::

    Startpoint: u_memory.u_store.dma_bank_x[1]$_DFF_P_
    Endpoint: u_memory.u_net.net_out_data[74]$_DFF_P_
                                            0.0112   slack (MET)
    Startpoint: u_return.out_data[169]$_DFF_P_
    Endpoint: u_return.out_data[156]$_DFF_P_
                                            0.0050   slack (MET)

The other figures of the run are these. The global route of run 6 had no
overflow, detailed route and both ECO rounds ended with no router
violation, and the kit has no antenna rules (check_antennas found 0).

=================================== ==================================
item                                result
=================================== ==================================
DRC (kit deck), router's checker    pass, 0 markers
LVS, routing opens and shorts       pass
IR drop, VDD                        1.70%
IR drop, VSS                        2.41% at the bank 4 low macro
power, workload at 850 MHz          102.8 mW (estimate, typical SRAM view)
clock latency, skew, port skew      latency 336 ps, skew 86 ps, port skew 24.6 ps
clock-pin slew at TT                47.6 ps
placed cells, utilization           76,144, 52.2%
=================================== ==================================

3 Own checks
============

On the final database the floorplan check, the cell count (76,144 cells,
16 macros, no SLVT) and the scan shift simulation (8 chains, 10,914 flops)
passed, and each failed on its planted fault. The clock report passed at
FF (insertion 232 ps, register skew 59 ps, SRAM leads 45 to 75 ps) and
failed at SS on the SRAM lead of banks 0 and 4 (124 and 122 ps against the
120 ps bound), which ``signoff/pending`` lists. The SS insertion delay was
388 ps and the register skew 90 ps.
