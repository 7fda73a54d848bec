===================================
Run 7: first ECO on the routed tile
===================================

.. ===========================================================================
.. run7_routed_eco.rst : ECO stage on the routed database and its sign-off
.. ===========================================================================

1 Cause
=======

Run 6 left a few misses that placement estimates had not shown: one setup
endpoint at -1.4 ps, 13 hold endpoints at FF down to -9.6 ps on the return
channel inputs, 57 pins over the slew limit on 11 long nets, and 8 scan
outputs without a port buffer. The first clock report also suggested that
some banks lost their SRAM clock lead once routed.

A first attempt repaired on the routed database with ``repair_timing``
after ``extract_parasitics``. It found 2,082 hold endpoints and inserted
1,429 buffers, because the resizer does not use extracted parasitics and
fell back to wire-load models::

    [WARNING EST-0027] no estimated parasitics. Using wire load models.

Timing on extracted parasitics also needs the SPEF written and read back,
and a session with both corners loaded mixed them (a setup path read
+427.9 ps that sign-off timed at -1.4 ps). That attempt was stopped.

2 Fix
=====

The ECO stage (``flow/scripts/eco_fast.tcl`` and ``flow/scripts/eco.tcl``)
now times one corner a session through a SPEF, as sign-off does, and makes
each change by hand: the FF session lists hold endpoints under 5 ps, slew
misses and each bank's SRAM clock lead, and the SS session moves SRAM clock
taps, buffers the scan outputs, sizes up the drivers of slow nets (or
buffers them), swaps the cells of paths under 5 ps to LVT and puts delay
buffers on the listed hold endpoints. Unchanged cells stay locked in
legalization, and only nets whose pins changed are routed again. The FF
session's figures equalled sign-off's (-9.57 ps at
``u_return.out_data[33]``).

The first round moved the SRAM clock taps of banks 2 and 6 one level up
(29.4 and 26.0 ps of lead at FF), sized 5 drivers up, buffered 6 nets,
swapped 13 cells of the setup path to LVT and added 44 hold buffers. It
routed 154 nets again in 13 minutes, with no violation left.

3 Sign-off
==========

The sign-off run on this database (``--out build/signoff/full7``) gave the
results below, against run 6.

================== ============================ ============================
item               run 6                        run 7
================== ============================ ============================
setup, func SS     -1.4 ps, 1 endpoint          -8.8 ps, 8 endpoints
hold, FF           -9.6 ps, 13 endpoints        -2.1 ps, 11 endpoints
slew               57 pins at SS, 27 at FF      4 pins at FF (321 ps)
port buffers       8 scan outputs without       pass
IR drop, VDD       5.18% (faulty feed points)   pass
IR drop, VSS       2.78% (faulty feed points)   2.41%
================== ============================ ============================

The new setup misses are E3 to E4 paths in the lanes, which the ECO did not
touch, and the hold misses are the return channel inputs again. The tree's
first level now also drives the two moved SRAM clock buffers, which is the
likely cause of both; it was not traced further. A second ECO round, timed
on the result of the first, went into the stage (run 8). Every other check
passed.
