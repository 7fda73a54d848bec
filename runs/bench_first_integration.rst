======================================
Bench on the first integrated RTL
======================================

.. ===========================================================================
.. bench_first_integration.rst : bench faults and RTL faults at integration
.. ===========================================================================

1 Runs
======

The bench was run through the sign-off tool (``--only design,bench``) on
each commit below. The table gives the items that passed.

========== ================================================ ==========
commit     change before the run                            bench
========== ================================================ ==========
4c638ba    first integration of every unit                  0 of 10
3c5954a    bench inputs copied by a static process          5 of 13
3b4693c    slot epoch 0 on first use                        9 of 13
cfc5130    bench follows the ring reservation rules         12 of 13
97b38c8    send credit returned at once, DMA start overlap  13 of 13
7889f28    register file at 12 entries                      13 of 13
========== ================================================ ==========

2 Causes and fixes
==================

At the first integration every run failed. The ring checker reported a word
that lost its valid bit in the tap::

  BENCH FAIL cycle 43: row ring: tap in {valid 1 hops 6 got 01 ...},
  out {valid 0 hops 5 got 01 ...}, a passing word must keep its data ...

A probe inside the tap showed ``in_valid`` high and ``other`` (its AND with
a non-zero ``hops``) low at the same edge. The bench's classes wrote the DUT
inputs through a virtual interface, and Verilator did not wake the DUT's
input logic on those writes. The bench now copies every input from the
interface in a static process a quarter period after the falling edge, and
five items passed.

The DMA engine gave a slot epoch 1 on its first use, where the bench read
the interface as epoch 0. The interface now states epoch 0 on first use, and
the engine's reset value follows it. The ring unit frees an empty reserved
slot after a lap and lets a reserver give up, as the ring model requires,
while the bench followed the earlier text. The interface was corrected and
the bench follows it.

The last two faults were rates. Sixteen back-to-back sends took 19 cycles,
because a send credit came back one cycle after injection and four credits
covered only four of five cycles. The workload gave 15.883 DMA bytes a
cycle, because the engine left one cycle between transfers of 128 beats.
Issue now counts a returning credit in the same cycle, and a transfer starts
in the cycle of the last READ or the FENCE of the one before. All figures
then met their targets.

================================ ========= =========
figure                           before    after
================================ ========= =========
``bench_dma_bytes_per_cycle``    15.883    16.000
16 back-to-back sends (cycles)   19        16
================================ ========= =========
