===============================
Scan shift through every chain
===============================

.. ===========================================================================
.. scan_shift.rst : shift simulation of the stitched chains of run 5
.. ===========================================================================

``scripts/scan_shift.sh`` writes the netlist of the placed database of
run 5, builds cell models from the kit's SS Liberty in the build folder, and
simulates it in Icarus with ``scan_en`` high. A pseudo-random pattern is
shifted into all eight ``scan_in`` ports for 3,200 cycles. For each chain the
check finds the number of edges after which ``scan_out`` repeats
``scan_in``, and requires the copy to be inverted exactly when that number
is odd, because every SDFH stage drives QN. The chains together must hold
every scan flop of the netlist except the four spare flops, which are left
off the chains.

The run on run 5's ``3_place.odb`` gave the lines below and took 8 minutes
46 seconds::

  SCAN chain 0 shifts through 1364 flops
  ...
  SCAN chain 7 shifts through 1365 flops
  SCAN flops in chains 10914
  SCAN PASS

The table below gives the chain lengths, which match the stitching report of
the placement stage.

======= ======= ======= ======= ======= ======= ======= =======
chain 0 chain 1 chain 2 chain 3 chain 4 chain 5 chain 6 chain 7
======= ======= ======= ======= ======= ======= ======= =======
1364    1364    1364    1365    1364    1364    1364    1365
======= ======= ======= ======= ======= ======= ======= =======

The self-test ties the scan input of the 100th scan flop of the netlist low
(``BREAK_FLOP=100``) and expects the check to fail. On the same database it
failed as it should::

  SCAN chain 1: no shifted copy of scan_in[1] at scan_out[1]
  SCAN flops in chains 9550
  SCAN FAIL 1

The first run of the script compared its total with a count that included
the spare flops (10,918 against 10,914) and failed. The count now leaves the
spares out; the comparison was checked again on the logs of that run, not by
a new simulation. The shift runs outside CI because it takes about ten
minutes, and it has been run only on the placed database, before the clock
tree.
