==================================
Run 5: setup margin for the tree
==================================

.. ===========================================================================
.. run5_setup_margin.rst : placement repair to a 30 ps setup margin
.. ===========================================================================

1 Cause
=======

Run 4 met setup at placement with no room left, and the clock tree still to
come will bring skew at the flops of about the uncertainty again. Run 5
restarted from the global placement of run 4 and repaired timing to a 30 ps
setup margin (``repair_timing -setup_margin 30``), which went into flow
commit 6355ccf.

2 Results
=========

The repair needed few moves::

    0* |  0 |   0 | 0 | 0 | 0 | +0.0% | -25.845 | ... | 912 | u_col_ring.u_recv.entry\[1\]\[88\]$_DFFE_PP_/D
    final | 0 | 66 | 0 | 0 | 0 | +0.0% |  30.248 | ... |   0 | u_col_ring.u_recv.entry\[1\]\[52\]$_DFFE_PP_/D
    [INFO RSZ-0051] Resized 66 instances: 8 up, 0 up match, 0 down, 58 VT

The worst slack of each group, in ps, against run 4 is given below.

================================================ ========= =========
group                                            run 4     run 5
================================================ ========= =========
ring tap from ``row_in_`` and ``col_in_``        +3.7      +28.3
bank select in A                                 +7.4      +28.9
lanes, E3 align into E4                          +19.9     +28.5
lanes, E4 add and round                          +91.8     +91.8
crossbar from the macros in X                    +153.0    +153.0
barrier release into issue                       +171.4    +171.4
================================================ ========= =========

The worst path is now the row ring tap, from ``row_in_hops[0]`` through 11
cells into receive FIFO entry 2. Its port buffer sits at the pin, so the port
net carries 0.9 fF, against 29 fF in run 1::

     1    0.9   15.7    2.0  422.0 v row_in_hops[0] (in)
     2    2.0   15.2   33.4  455.3 v input920/Y (BUFx4_ASAP7_75t_L)

The path uses 693 ps of the 721 ps that the specification leaves inside the
tile for a ring input. Area, cell count (69,376), LVT share (25.3%) and the
router's usage (27.06%, no overflow) stayed as in run 4.

3 Open
======

The DMA side of the bank select keeps 28.9 ps, short of the 80 ps that the
plan reserves on the bank-select paths for the late address change. The
load/store side has 240 ps. The clock tree, hold and the fast corner are
still to be judged.
