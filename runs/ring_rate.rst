=========================================================
Ring rate of seven senders to one: the kept reservation
=========================================================

.. ===========================================================================
.. ring_rate.rst : all-to-one ring rate, tap rule and rebuilt layouts
.. ===========================================================================

1 Cause
=======

With seven tiles sending to one on a ring of eight tiles of the RTL, the
receiver captured 0.745 to 0.778 words a cycle with the tap of release 1.2,
against 0.770 to 0.837 before the ring repair and the 0.821 that the README
stated. The repair had made any injection end a reservation. A sender that
held a reservation and reused its own returning slot, which is free, ended
the reservation at once, but the ``resv`` that it had set stayed on the
marked word. Its owner freed that word as an empty reserved slot, which then
passed tap after tap empty until a tile that still held a reservation took
it, or expired after a lap. The sender reserved again after eight more
waiting cycles. The census of the eight-tile bench (section 3) counts, in
the measured window of 600 cycles at the eight taps, 244 to 258
reservations with the tap of release 1.2, against 112 to 131 before the
repair, and 1,082 to 1,223 of the 4,800 tap cycles (22.5 to 25.5%) carried
an empty reserved slot.

2 Fix
=====

A sender that takes a free slot with a reservation now keeps the
reservation for its next word (``rtl/vpe_ring_tap.sv``). The reservation
ends when the sender takes an empty reserved slot, when it lets one pass
for a word on a second lap, one cycle after its send buffer is empty, and
when the marked slot comes round again one lap later. The other rules of
the repair stay: a sender marks only a word whose own ``got`` bit it leaves
set, and it takes every free slot while it holds a reservation. A mark is
then mostly taken by the sender that placed it, or by another sender that
holds a reservation, instead of running empty to its expiry. Interface 6.4 and
specification 5.3 give the rules.

3 Rates
=======

``make ring-rate`` builds eight tiles of the RTL on one row and one column
ring (``tb/ring8``) and runs the all-to-one case at every receiver position
and case R4 with the tile under test at every position. Its self-test runs
the same bench with the tap of release 1.2 and with the tap from before the
repair, and each run fails. The table gives the rates, which are the same
on both rings.

============== ===== ===== ===== ===== ===== ===== ===== ===== ================
tap            0     1     2     3     4     5     6     7     case R4
============== ===== ===== ===== ===== ===== ===== ===== ===== ================
67d52c5        0.832 0.770 0.770 0.828 0.837 0.833 0.827 0.830 stops
191201a (1.2)  0.778 0.762 0.770 0.767 0.770 0.758 0.745 0.770 145 to 165 cycles
d0c00d0        0.962 0.960 0.950 0.900 0.932 0.990 1.000 0.963 144 to 165 cycles
============== ===== ===== ===== ===== ===== ===== ===== ===== ================

The bench fails below 0.900, the rate at the worst position. No run refused
a word at the receiver in the measured window, and every word of every
sender arrived in order with its data.

The census below gives, for each tap, the least and the most over the eight
receiver positions of the row ring.

============== ================== ===================== ==============
tap            free slot cycles   empty reserved cycles reservations
============== ================== ===================== ==============
67d52c5        396 to 516         366 to 596            112 to 131
191201a (1.2)  0                  1,082 to 1,223        244 to 258
d0c00d0        0                  0 to 463              0 to 193
============== ================== ===================== ==============

With the kept reservation the senders still reserve where an upstream
sender keeps them from free slots (193 at position 3, where the rate is
lowest), and empty reserved slots fill at most 9.6% of the tap cycles.

4 Protocol models
=================

The ring and tap models take the kept reservation as ``KEEP_ON_FREE``.
Both end "No error found", and the rule that interface 6.4 replaced still
fails with counterexample R4. The table gives the runs on a shared machine,
on four threads but for ``previous``, which runs on one.

=================================== ============ ======== =====================
run                                 states       time     result
=================================== ============ ======== =====================
``ring.m``                          6,185,136    107 s    no error
``tap.m``                           7,021,894    167 s    no error
``make -C model previous``          679,459      39 s     no progress (R4)
=================================== ============ ======== =====================

Every rule of the repair was removed once more on the present ``ring.m``,
and no single removal, nor any pair of the three earlier rules, fails
(protocol models, section 5.7). The models check deadlock, order and loss,
not the rate, so they cannot tell the tap of release 1.2 from the present
one. Without ``KEEP_ON_FREE`` the model is that of release 1.2 and gives
its 6,196,758 states.

5 Testbench
===========

The tile bench's neighbours keep a reservation across a free slot, and its
tap check follows the DUT's reservation through free-slot injections. The
check knows the DUT's send buffer only from the sends that it saw issue, so
after a free-slot injection whose next word may not yet be in the buffer it
leaves the reservation open until the DUT shows whether it still holds it.
Built against the tap of release 1.2, the bench fails the flow and gather
runs on "the DUT holds a reservation and lets an empty reserved slot pass".
The flow run's count of column reservations behind a stream now asks for
one a round instead of four, since a reservation lasts while the tile
reuses its slots.

``make ci-bench`` (lock, design, bench, coverage and mutants, ``-j 3``)
passed on the kept reservation: lines 99.7%, branches 99.66%, mutants 30 of
30 and 20 of 20. The flow, reset and bound runs were also run at all 64
positions of the tile on the two rings. They fail only where the tile is at
position 0 or 7 of a ring, as before (verification plan, section 6), and the
bound run now also fails at position 0 on its check that a reservation fell
due on a refused word, after every word has arrived.

6 Layouts
=========

The RTL changed, so the tile and the grade were built again from synthesis
(``make``, ``make grade``) and the late change from the new tile (``make
eco``). Five faults were met on the way.

1. The tile's first ECO round stopped in the router with ``[ERROR DRT-1231]
   Pin u_col_ring.u_send.entry\[3\]\[20\]$_DFFE_PP_/SI does not have access
   point``, on a scan net that kept its old wire. The round now routes such
   a pin's net again and runs the router once more, at most three times
   (``flow/scripts/eco.tcl``). The router then read every guide again and
   ended the round after 22.5 minutes with 27 violations, which the second
   round cleared.
2. The FF session ahead of the port stage stopped on an output port in its
   slew list, ``col_wrap_out_data[78]``, whose BUFx4 output buffer stands
   162 um from its pin. It now takes a port by its net
   (``flow/scripts/ports_list.tcl``), and the port stage sized the buffer
   to BUFx16f.
3. The grade's first sign-off failed ``slack`` on ``scan_in[4]`` to
   ``u_memory.u_net.u_request_input.entry[58]$_DFFE_PP_/SI``: -9.8 ps at
   SS, -4.8 at TT and -1.6 at FF, in both modes. The port stage had put the
   buffer back at the head of chain 4 after the hold list was taken, which
   sped its wire up. A scan input that the port stage buffers now also gets
   two BUFx2 at its flop (``flow/scripts/eco_ports.tcl``). The tile's port
   stage buffers ``scan_in[6]`` the same way.
4. The two port stages, run side by side, took the machine's memory, and
   the kernel stopped the grade's at 27 GB. It ran again alone.
5. The tile's synthesis gave 72,026 cells (9,025 um2) against release 1.2's
   71,421, and the floorplan's rounding then took 764 rows instead of 756.
   The die grew to 210.60 um, and sign-off failed ``goals`` (44,352 um2
   against at most 44,200) and ``electrical`` (324.8 ps at
   ``u_memory.u_store.u_bank4.data_q[78]$_DFF_P_/D`` against 320, and
   23.28 fF on ``_074714_/Y`` against 23.04). The tile now keeps release
   1.0's 756 rows whatever its cell area, as the grade and the low-power
   tile do (``flow/settings.tcl``), and was built again from the
   floorplan. The electrical misses of the larger die were not traced.

7 Sign-off
==========

Each configuration was signed off with ``--record`` on its rebuilt
database, and each run ended SIGNOFF PASS with nothing pending. The table
gives the figures beside those of release 1.2's runs of record, with the
folder of each run under ``build/signoff``.

============================ ================= ================== =================== =====================
figure                       tile, 1.2         tile               late change         grade
============================ ================= ================== =================== =====================
run                          ``record_mend2``  ``record_keep``    ``eco_record_keep`` ``grade_record_keep``
checks passed                28                28                 29                  28
setup slack, func SS, TT, FF +3.8, +181, +244  +10.0, +179, +238  +7.0, +179, +238    +1.0, +149, +197
hold slack, func SS, TT, FF  +5.0, +11.6, +6.1 +15.3, +13.0, +7.2 +12.3, +12.8, +7.2  +12.4, +10.1, +6.9
setup slack, shift SS        +4,511            +4,610             +4,607              +4,465
IR drop, VDD and VSS         1.066%, 0.951%    1.052%, 0.844%     1.052%, 0.844%      1.037%, 1.161%
power on the workload        71.45 mW          71.36 mW           71.35 mW            84.72 mW, 1 GHz
placed cells                 75,151            75,384             75,416              76,630
hold buffers (on scan paths) 1,909 (28)        1,856 (29)         1,856 (29)          2,346 (28)
register skew SS, TT, FF     29.1, 32.7, 34.7  32.3, 31.0, 33.9   32.3, 31.0, 33.9    46.0, 36.7, 35.3
clock insertion at SS        402.1 ps          390.5 ps           390.5 ps            395.9 ps
============================ ================= ================== =================== =====================

Slack is in ps. IR drop and power are estimates, since they rest on the
macro's typical-only view. The placed cells, hold buffers and clock
figures come from the own checks (``make own-checks``, ``make
eco-checks``, ``make grade-own-checks``), which passed on all three, the
tile's and the grade's self-tests failing on their bad inputs, and the
views of all three passed the read-back at SS, TT and FF with no finding.
The grade's views are at most 8.2 ps kinder than flat on setup and 6.7 ps
on hold, the tile's 9.0 and 6.0 ps.

The late change on the new tile adds 33 cells, wires in no spare and
removes one gate, ``_121326_`` (AND5x1), whose loads moved to copies of its
inputs' logic. Its configuration names that gate under ``[frozen]
except``, with the reason.

8 Not run
=========

* No clean clone built the head's databases, and ``--release`` was not run
  on them.
* Only the runs of record drew DRC windows on the head's databases, and
  the bump offsets and the input buffers' distances from their pins were
  not judged again.
* The protocol model of two programs on four taps was stopped for memory
  before it ended, at 76,820,000 states without an error after 3,265 s on
  four threads.
* The low-power tile was not built with the new tap.
