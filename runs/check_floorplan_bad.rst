===========================================
Floorplan check on a faulty database
===========================================

.. ===========================================================================
.. check_floorplan_bad.rst : the floorplan check failing on planted faults
.. ===========================================================================

1 Input
=======

The placed database of run 1 was copied with three faults by
``tests/cases/floorplan_bad_edits.tcl``: the low macro of bank 0 turned to
R0, ``row_out_data[5]`` moved to the north edge on M5, and scan chain 3 cut
after its first flop. The flow settings were replaced by
``tests/cases/floorplan_bad_settings.tcl``, which routes signals up to M8.
The commands were these::

    BAD_SOURCE=build/pnr/run1/3_place.odb BAD_TARGET=build/pnr/bad/3_place.odb \
      openroad -no_init -exit tests/cases/floorplan_bad_edits.tcl
    CHECK_ODB=build/pnr/bad/3_place.odb CHECK_SETTINGS=tests/cases/floorplan_bad_settings.tcl \
      openroad -no_init -exit scripts/check_floorplan.tcl

2 Result
========

The check exited with status 1 and named every fault::

    MISS  bank 0 lo macro is R0, expected R180
    MISS  bank 0 lo macro is not flush with the north core edge
    MISS  bank 0 channel is -4.712 um wide, expected about 12 um
    MISS  4 rows reach into a macro halo
    MISS  bank 0 channel has no soft blockage
    MISS  PHY_EDGE_ROW_760_2_Right_1116 lies within a macro halo
    MISS  port row_out_data[5] is on the north edge in M5, expected east in M4 M6
    MISS  port row_in_data[5] and row_out_data[5] are not abutted
    MISS  scan chain 3 does not reach scan_out[3]
    MISS  10015 flops on chains, 11446 scan flops placed
    MISS  the flow routes -signal on M2-M8, outside M1 to M7
    MISS  the flow routes -clock on M4-M8, outside M1 to M7
    check_floorplan: 16 misses

The turned macro keeps its origin, so it also covers the row ends and the
channel blockage beside it, which the keep-out checks report as well. On the
unchanged database of run 1 the same check passed.
