=============
vpe_tile runs
=============

.. ===========================================================================
.. README.rst : table of flow runs and their records
.. ===========================================================================

1 Runs
======

Every run below took the complete RTL. Timing is at SS with scan flops,
clock gates, 5% derates and 35 ps setup uncertainty, on estimated parasitics
and an ideal clock, so hold is shown before any repair. Overflow is the
global router's on the placed design with the clock net left out. Area is
the design area (cells, taps and macros) and cells are the placed standard
cells without taps.

===== ======== ================= ======== ======== ======== ========== ===== =========== ========
run   commit   stage reached     WNS ps   TNS ps   hold ps  overflow   DRC   area um2    cells
===== ======== ================= ======== ======== ======== ========== ===== =========== ========
1     3e6d9cd  placement         -2.3     -6.2     -7.1     0          n/a   21,573      72,432
2     e596f8c  global placement  n/a      n/a      n/a      n/a        n/a   n/a         n/a
3     e596f8c  placement         0.0      0.0      -8.2     0          n/a   21,050      69,321
4     a760d83  placement         0.0      0.0      -8.2     0          n/a   21,072      69,376
5     6355ccf  placement         0.0      0.0      -8.2     0          n/a   21,072      69,376
===== ======== ================= ======== ======== ======== ========== ===== =========== ========

Run 1 had a register file of 16 entries, the later runs 12. Run 2 repeated
global placement with the first fixes of run 1 and was stopped when the
register file changed to 12 entries, which run 3 then took with the same
flow. Run 5 restarted from the global placement of run 4. The worst slack
was +1.3 ps in run 3, +3.7 ps in run 4 and +28.3 ps in run 5. No run was
routed, so there is no DRC count yet.

2 Records
=========

The records below each hold a run, or a check, that decided something.

================================= ==================================================
record                            decision
================================= ==================================================
``run1_first_placement.rst``      port buffers at their pins, bank registers packed
                                  into their channels, no routability mode
``run3_twelve_entries.rst``       placement of the 12-entry register file
``run4_channels_and_ports.rst``   the run 1 fixes in place, timing met at placement
``run5_setup_margin.rst``         30 ps setup margin in placement repair
``ci_first_clean_run.rst``        CI from a clean checkout, keep-outs before
                                  legalization
``check_floorplan_bad.rst``       the floorplan check fails on planted faults
``size_entries.rst``              register-file size from the cell counts
``bench_first_integration.rst``   testbench at integration
``scan_shift.rst``                scan shift through all 8 chains of run 5
================================= ==================================================
