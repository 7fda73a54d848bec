=============
vpe_tile runs
=============

.. ===========================================================================
.. README.rst : table of flow runs and their records
.. ===========================================================================

1 Runs
======

Every run below took the complete RTL. Up to run 5, timing is at SS with
scan flops, clock gates, 5% derates and 35 ps setup uncertainty, on
estimated parasitics and an ideal clock, so hold is shown before any
repair, and overflow is the global router's on the placed design with the
clock net left out. From run 6 on, the figures are the sign-off run's:
setup and hold are the worst over both modes and the SS, TT and FF corners
on extracted parasitics, DRC is the kit's deck and the router's checker
together, and overflow is that of the flow's global route. Area is the
design area (cells, taps and macros) up to run 5, and cells and macros
without taps and fill from run 6 on. Cells are the placed standard cells
without taps and fill.

===== ======== ================= ======== ======== ======== ========== ===== =========== ========
run   commit   stage reached     WNS ps   TNS ps   hold ps  overflow   DRC   area um2    cells
===== ======== ================= ======== ======== ======== ========== ===== =========== ========
1     3e6d9cd  placement         -2.3     -6.2     -7.1     0          n/a   21,573      72,432
2     e596f8c  global placement  n/a      n/a      n/a      n/a        n/a   n/a         n/a
3     e596f8c  placement         0.0      0.0      -8.2     0          n/a   21,050      69,321
4     a760d83  placement         0.0      0.0      -8.2     0          n/a   21,072      69,376
5     6355ccf  placement         0.0      0.0      -8.2     0          n/a   21,072      69,376
6     d71538e  sign-off          -1.4     -1.4     -9.6     0          0     21,561      76,025
7     3c43a04  sign-off, ECO     -8.8     -29.1    -2.1     0          0     21,566      76,083
8     b20aff6  sign-off, 2 ECOs  +11.2    0.0      +5.0     0          0     21,571      76,144
9     506a501  sign-off, 2 ECOs  +5.3     0.0      +1.7     0          0     21,653      74,664
10    7ba255e  late change on 9  +5.3     0.0      +1.4     0          0     21,656      74,692
11    215ee63  sign-off, 2 ECOs  +3.8     0.0      +5.0     0          0     21,686      75,151
12    215ee63  late change on 11 +4.0     0.0      +5.3     0          0     21,690      75,178
13    ae3c2de  sign-off, 2 ECOs  +10.0    0.0      +7.2     0          0     21,683      75,384
14    ae3c2de  late change on 13 +7.0     0.0      +7.2     0          0     21,687      75,416
===== ======== ================= ======== ======== ======== ========== ===== =========== ========

Run 1 had a register file of 16 entries, the later runs 12. Run 2 repeated
global placement with the first fixes of run 1 and was stopped when the
register file changed to 12 entries, which run 3 then took with the same
flow. Run 5 restarted from the global placement of run 4. The worst slack
was +1.3 ps in run 3, +3.7 ps in run 4 and +28.3 ps in run 5. Run 6 took
run 5 through the clock tree, routing and the GDS. Runs 7 and 8 added one
and then two ECO rounds on the routed database of run 6. Run 9 was built
again from synthesis with six-entry ring receive FIFOs and the fixes of
the closure plan, through two ECO rounds and a port stage. Run 10 is the
late change of the bank select, built by ``make eco`` on run 9's database
as rebuilt at commit 6ea74ba, and signed off as ``vpe_tile_eco``. A clean
clone at commit c95f465 built runs 9 and 10 again, byte for byte the same
(``clean_clone_rebuild.rst``). Release 1.0, a clean clone of commit af65dd7, built
them again, byte for byte the same, and signed both off with ``--release``
(``release_1_0.rst``). Runs 11 and 12 are the tile and its late change
built again from synthesis with the repaired ring tap, ``scan_en`` timed
in the shift mode and the port stage's mending of the ECO's last hold and
slew misses (``ring_repair.rst``); the grade was rebuilt beside them.
Release 1.2, a clean clone of commit 191201a, built all three again, byte
for byte the same, and signed them off with ``--release``
(``release_1_2.rst``). Runs 13 and 14 are the tile and its late change built
again with the kept reservation of interface 6.4, the tile from synthesis
with its outline held at 756 rows, and the grade beside them
(``ring_rate.rst``).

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
``run6_first_full_pass.rst``      clock tree, routing and the first sign-off run
``run7_routed_eco.rst``           ECO on extracted parasitics, one corner a session
``run8_signoff.rst``              second ECO round and the first complete sign-off
``rtl_freeze.rst``                the frozen RTL, its sizes and the one change after
``grid_offsets.rst``              M8 and M9 grid judged at six bump array offsets,
                                  on run 8 and on run 9; the worst in sign-off
``run9_closure.rst``              the closure build and the sign-off run of record
``late_change.rst``               the bank-select change on the routed tile, its
                                  repair sessions and its sign-off
``late_change_cells.txt``         cells added, removed and resized and nets routed
                                  again by the change (generated by
                                  ``eco/write_record.py``)
``clean_clone_rebuild.rst``       both databases and both sign-off runs again
                                  from a clean clone, and the stage stamps on a
                                  kept build folder
``view_models.rst``               early and late timing models from the tile's
                                  derated timing, and the causes of the former
                                  models' optimism
``release_1_0.rst``               release 1.0 from a clean clone: both databases,
                                  sign-off and release runs
``grade_1ghz_trial.rst``          the 1.0 GHz grade's trial placements: gap by path
                                  group and the fixes judged at placement
``grade_1ghz.rst``                the 1.0 GHz grade's routed builds g1 to g4, its
                                  sign-off runs, power of both grades, IR drop at
                                  six bump offsets, and what is open
``release_1_1.rst``               release 1.1 from one clean clone: the tile, the
                                  late change and the grade, their release runs, the
                                  850 MHz databases against release 1.0's, the DRC
                                  draws of the grade, and the first release run
                                  from three clones
``ring_repair.rst``               the ring reservation deadlock and its repair,
                                  ``scan_en`` timed at sign-off, the tile,
                                  the late change and the grade rebuilt and
                                  signed off, and the early models' input
                                  capacitance
``release_1_2.rst``               release 1.2 from one clean clone: the repaired
                                  tile, late change and grade, their release runs,
                                  the databases against the runs of record, and
                                  DRC draws
``ring_rate.rst``                 the all-to-one ring rate, the reservation kept
                                  across free slots, the eight-tile bench, the
                                  tile, late change and grade rebuilt and signed
                                  off, and the faults that the rebuild met
``low_power.rst``                 the low-power tile: placement by gate group,
                                  tree-stage fixes, the first build's sign-off,
                                  power by part and by gate group, and its tree
================================= ==================================================
