====================================
Run 6: clock tree, routing, sign-off
====================================

.. ===========================================================================
.. run6_first_full_pass.rst : first routed tile and its sign-off run
.. ===========================================================================

1 Run
=====

Run 6 took the placed tile of run 5 through the project's own clock tree,
global route, detailed route, fill and GDS stages (flow at commit d71538e,
RTL unchanged since 054ae06), and then through every check of the sign-off
command (``signoff run signoff/vpe_tile.toml --record``). It is the first
complete sign-off run of the full tile.

2 Clock tree
============

The tree builder found the centre of the sinks at the centre of the band, so
the register tree's BUFx24 root sits at (104.2, 107.7) um on a die of
208.44 um. It built an H-tree of 581 buffers for 9,594 sinks, a tree of 21
buffers for each register-file entry's gated branch, and 354 dummy loads to
balance them. Each bank's SRAM clock buffer took the lowest tree level that
gave 30 ps of lead at FF on estimated wires (levels 5 to 7, 31 to 47 ps).

Timing repair after the tree at SS and FF together, on estimated
parasitics, gave the figures below. The worst hold endpoints were scan
inputs, whose chains are stitched by location across leaf clusters. In the
final database of run 8, 3,634 of the 5,525 hold buffers sit on strings
that end at a scan input or scan enable.

============================ ============= =============
quantity                     before repair after repair
============================ ============= =============
setup worst slack            -48.2 ps      +4.7 ps
hold worst slack             -87.3 ps      +9.0 ps
hold buffers                 0             5,307
design area                  21,072 um2    21,716 um2
============================ ============= =============

3 Routing
=========

Global route had no overflow, with usage between 12% (M6, M7) and 42% (M3)::

    Total          5103410       1436899           28.16%             0 /  0 /  0

Its first repair left 22 pins of one net over the slew limit, because setup
repair removed buffers and merged a net of 56 loads. A second
``repair_design`` after setup repair went into ``global_route.tcl``, and the
repeated stage ended at +5.2 ps setup and +8.0 ps hold with no slew miss.
Detailed route on 14 threads converged from 24,750 violations after the
first pass to none after 36 minutes, with 839,392 um of wire and 888,523
vias, none on M8 or M9. The antenna check found nothing, since the kit has
no antenna rules.

4 Sign-off
==========

Every check ran. Those below failed on their figures; the others passed or
failed only because their pending rows still stood.

=========== ============================================================
check       result
=========== ============================================================
structure   24 unread inputs not listed (interface fields never read)
slack       setup -1.4 ps at func SS, one endpoint (response FIFO head
            into bank 3 write data); hold -9.6 ps at FF, 13 endpoints
            (``ret_in_data`` into the return channel registers)
electrical  57 pins over the 320 ps slew limit at SS, on 11 nets; 8 scan
            outputs driven by flops with no buffer
ir          VDD 5.18%, VSS 2.78% (limit 2%), worst at the bank 0 and
            bank 7 macros
=========== ============================================================

The IR figures of this run rest on a faulty set of feed points: the bump
generator moved a bump onto the nearest strap that spanned its row, up to
55 um away, so the north-west VDD bump fed the strap at x = 72.16 um and
the corner had no bump. The generator now moves a bump sideways by at most
half the M9 strap pitch (10.8 um).

5 Own checks
============

The floorplan check passed on the final database once its chain tracer
followed hold-buffer strings of any length (up to eight BUFx2 in series on
one shift path). The cell count gave 76,025 placed cells, 16 macros and no
SLVT. The scan shift simulation passed through all 8 chains of the final
netlist. The first clock report passed insertion and skew but failed the
SRAM lead of four banks; it read the extraction without a SPEF and timed
the tree without wire parasitics, so those figures are void, and the report
now reads the SPEF in a session for each corner.
