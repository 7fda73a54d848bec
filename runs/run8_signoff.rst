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

@RESULT@
