=========================================
Run 1: first placement of the full RTL
=========================================

.. ===========================================================================
.. run1_first_placement.rst : first synthesis, floorplan and placed timing
.. ===========================================================================

1 Setup
=======

The run took the complete RTL at 4c638ba (register file of 16 entries) through
``make place`` at flow commit 3e6d9cd, with 8 threads. Synthesis used LVT
first and RVT, no adder map, the speed script and no SLVT.

The floorplan derives from the synthesized area, as the table below shows.

================================== =========================
item                               value
================================== =========================
synthesized instances              72,152 (16 macros)
flops, clock gates                 11,446 DFFHQNx1, 16 ICGx1
cell area (LEF), macro area        9,108 um2, 11,236 um2
core                               206.28 um square, 764 rows
die                                210.60 um square
starting utilization               47.8%
bank channels, east end of rows    11.99 um, 24.41 um
================================== =========================

2 Results
=========

Placed timing at SS with scan flops, clock gates, 5% derates, 35 ps setup
uncertainty and ideal clocks, from ``report_place.tcl``::

    tns max -6.2
    wns max -2.3
    worst slack min -7.1

The worst path of each group is listed below, in ps.

================================================ ========= =====================================
group                                            slack     worst path
================================================ ========= =====================================
ring tap from ``row_in_``                        -2.3      row_in_hops[0] to u_row_ring.u_recv.entry[0][35]
bank select in A                                 +2.0      u_net.u_response_input.head to u_bank3.data_q[28]
lanes, E3 align into E4                          +18.6     u_lane3.e3_snoop to u_lane3.e4_small_aligned[0]
lanes, E4 add and round                          +51.6     u_lane0.e4_small_aligned[4] to the register file
crossbar from the macros in X                    +135.8    u_bank1.u_sram_lo to u_net.net_out_data[8]
barrier release into issue                       +212.5    barrier_release to u_issue.u_link.head_data[1]
================================================ ========= =====================================

The global router (clock net left out) found no overflow::

    Total          5226331       1453238           27.81%             0 /  0 /  0

3 Diagnosis
===========

The ring tap path loses 105 ps on the port net itself::

     1   29.3  109.5  105.3  525.3 ^ row_in_hops[0] (in)
     2    2.0   18.1   40.6  565.8 ^ input920/Y (BUFx6f_ASAP7_75t_L)

Global placement pulled the port buffer towards the tap logic, so the outside
driver (BUFx4 by the constraints) sees 29 fF of wire, which the repair cannot
buffer.

The bank-select path ends in a weak gate that drives the wire into the
channel::

     1   13.8  224.6  154.7 1064.5 ^ _073521_/Y (AOI21x1_ASAP7_75t_R)

The bank input registers had been moved level with their macro pins, up to
40 um into the channel, which lengthens the A-stage wire and shortens the
M-stage wire, which has a whole cycle. A count of the macro input drivers
showed that only 430 of 1,184 pins were reached: 748 pins hang on repair
buffers that timing-driven placement had put behind the register's inverter,
so those registers stayed in the band.

Routability-driven placement spent about eight minutes in six rounds and
moved the estimated congestion only from 1.207 to 1.193, while the router
reports no overflow.

4 Fixes
=======

The fixes below went into the flow in two steps. Run 3 used the first two
with the shallow trace (flow e596f8c), and run 4 used all three (flow
a760d83).

1. Port buffers of the west and east edges move to their pins after global
   placement.
2. The bank input registers are traced through inverters and buffers and
   packed, with those cells, into the band end of their channel, keeping the
   order of their pins.
3. Global placement runs timing-driven only.

The placed cell count (72,432 cells, 5,872 taps, 16 macros) came out about
45% over the planned 46,000. Note that this count has no clock tree and no
hold buffers yet.
