==============================================
Run 3: placement with a 12-entry register file
==============================================

.. ===========================================================================
.. run3_twelve_entries.rst : synthesis and placement after the size change
.. ===========================================================================

1 Setup
=======

The run took the RTL at 7889f28 (register file of 12 entries) through
synthesis, floorplan, pins, power grid, scan, global placement and placement
repair with the flow scripts of e596f8c, on 4 threads. The floorplan derived
from the synthesized area is given below.

================================== =========================
item                               value
================================== =========================
synthesized cells                  68,857 (16 macros)
synthesized area with macros       19,637 um2
core                               204.12 um square, 756 rows
die                                208.44 um square
starting utilization               47.7%
utilization after placement        51%
================================== =========================

2 Results
=========

Placed timing at SS, with scan flip-flops, clock gates, 5% derates, 35 ps
setup uncertainty, ideal clocks and estimated parasitics::

    tns max 0.0
    wns max 0.0
    worst slack max 1.3
    worst slack min -8.2

The worst path of each group is listed below, in ps.

================================================ =========
group                                            slack
================================================ =========
ports, inputs (``net_out_ready`` to the output)  +1.3
lanes, E3 align into E4                          +1.7
ring tap from ``row_in_`` and ``col_in_``        +2.1
bank select in A                                 +20.5
lanes, E4 add and round                          +48.4
crossbar from the macros in X                    +141.7
barrier release into issue                       +188.8
================================================ =========

The global router (clock net left out) found no overflow::

    Total          5103919       1366480           26.77%             0 /  0 /  0

The placed counts from ``scripts/count_cells.tcl`` are below. SLVT cells are
not used, and the clock tree and hold buffers are still to come.

============== ======= ============== =======
kind           cells   kind           cells
============== ======= ============== =======
scan flops     10,914  buffers        6,962
clock gates    12      inverters      6,133
spare cells    50      other logic    45,250
total          69,321  taps           5,824
LVT share      24.4%   SLVT share     0%
============== ======= ============== =======

3 Notes
=======

Setup is met at placement, against the target of -59 ps. The hold slack of
-8.2 ps before the clock tree is expected, since hold is repaired after it.
The bank-select group has 20.5 ps, while the plan keeps 80 ps on the
bank-select paths for the late address change. Its worst path runs from the
response input buffer of the network port through the DMA-port arbitration
into a bank data register, so it is not an address path, and the address
paths were not reported apart. That margin is open. The runs were not
repeated at the fast corner.
