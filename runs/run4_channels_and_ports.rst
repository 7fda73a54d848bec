==============================================
Run 4: packed bank channels and port buffers
==============================================

.. ===========================================================================
.. run4_channels_and_ports.rst : placed timing after the run 1 fixes
.. ===========================================================================

1 Setup
=======

The run took the RTL at 33e3425 (register file of 12 entries) from synthesis
through placement repair with flow commit a760d83, on 8 threads. It carries
all three fixes of run 1: port buffers at their pins, bank input registers
traced through repair buffers and packed into the band end of their
channels, and timing-driven global placement without the routability mode.
The floorplan gave a core of 204.12 um (756 rows) in a die of 208.44 um, at
a starting utilization of 47.7%.

The placement stage logged the moves::

    938 port buffers moved to their pins
    2814 bank input cells moved into the channels

2 Results
=========

Placed timing at SS with scan flops, clock gates, 5% derates, 35 ps setup
uncertainty and ideal clocks::

    tns max 0.0
    wns max 0.0
    worst slack max 3.7
    worst slack min -8.2

The worst path of each group is listed below, in ps, with run 1 for
comparison. Run 1 had 16 register-file entries, so the lanes and the
register file are not the same logic.

================================================ ========= ========= ===========================================
group                                            run 1     run 4     worst path in run 4
================================================ ========= ========= ===========================================
ring tap from ``row_in_`` and ``col_in_``        -2.3      +3.7      col_in_hops[0] to u_col_ring.u_recv.used[1]
bank select in A                                 +2.0      +7.4      u_net.u_response_input.head to u_bank7.data_q[23]
lanes, E3 align into E4                          +18.6     +19.9     u_lane3.e3_snoop to u_lane3.e4_small_aligned[12]
lanes, E4 add and round                          +51.6     +91.8     u_lane0.e4_small_aligned[3] to the register file
crossbar from the macros in X                    +135.8    +153.0    u_bank7.u_sram_hi to u_net.u_request_queue
barrier release into issue                       +212.5    +171.4    barrier_release to u_issue.u_link.head_data[2]
================================================ ========= ========= ===========================================

The row ring path of run 1 dropped out of the worst list. The column ring
pins lie over the north macro row, where no buffer can sit at the pin, so
``col_in_hops[0]`` still carries 29 fF of wire::

     1   29.3   77.8   96.5  516.5 v col_in_hops[0] (in)
     3    2.0   17.7   49.4  565.9 v input145/Y (BUFx12f_ASAP7_75t_L)

The load/store side of the bank select has 240 ps of slack (from
``u_mem_pipe.lsu_word``). The DMA side is the tight one: its worst path
starts at the head pointer of the network port's response input buffer
(fanout 29, then 44), passes 9 logic levels of address selection and bank
decode and 6 repair buffers, and spends 330 ps in three buffers that carry
the select into the bank 7 channel::

     2   25.3  203.6   94.8  784.4 ^ place12407/Y (BUFx2_ASAP7_75t_R)
     2    9.3   46.7  154.0  938.4 ^ place12406/Y (BUFx5_ASAP7_75t_R)
     3   13.7  111.8   86.9 1025.3 ^ place12405/Y (BUFx2_ASAP7_75t_R)

The global router (clock net left out) found no overflow::

    Total          5103775       1380872           27.06%             0 /  0 /  0

The placement and the routing congestion are in ``run4_placement.png`` and
``run4_congestion.png``. The bank input registers sit as blocks at the band
end of each channel. Congestion is highest at the band edges in front of
the two middle banks of each row, where the crossbar meets the channels, and
in the middle of the band, where the column ring and the return channel
cross.

3 Counts
========

The counts below are from ``scripts/count_cells.tcl`` on ``3_place.odb``.

============== ======= ============== =======
kind           cells   kind           cells
============== ======= ============== =======
scan flops     10,914  buffers        6,776
clock gates    12      inverters      6,093
spare cells    50      other logic    45,531
total          69,376  taps           5,824
LVT share      25.2%   SLVT share     0%
============== ======= ============== =======

The design area is 21,072 um2, 51% of the core.

4 Open
======

Setup is met at placement with no margin left for the clock tree. The plan
keeps 80 ps on the bank-select paths for the late address change, and the
DMA side has 7.4 ps. That needs either a shorter select path in the RTL or a
margin in placement repair. Hold was not repaired (ideal clock), and the
fast corner was not run.
