# =============================================================================
# setup.tcl : libraries, parasitics and layers for every stage
# =============================================================================

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set project_dir  [file normalize [file join [file dirname [info script]] .. ..]]
set pnr_dir      [file normalize [file join $project_dir $::env(PNR_DIR)]]
set synth_dir    [file normalize [file join $project_dir $::env(SYNTH_DIR)]]
set report_dir   $pnr_dir/reports

set_thread_count $::env(FLOW_THREADS)
file mkdir $report_dir

# A speed grade's own settings, by stage (grade_1ghz/settings.tcl).
if {[info exists ::env(FLOW_SETTINGS)] && $::env(FLOW_SETTINGS) ne ""} {
  source $project_dir/$::env(FLOW_SETTINGS)
}

# =============================================================================
# Liberty
# =============================================================================

source $platform_dir/liberty_suppressions.tcl

# Placement works at SS alone. From the clock tree on, a stage sets
# ::flow_corners before sourcing this file, and setup and hold are then
# repaired at SS and FF together. The macro has one typical view for both.
if {![info exists ::flow_corners]} {
  foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      read_liberty [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*]
    }
  }
  read_liberty $platform_dir/lib/NLDM/fakeram_256x64.lib
} else {
  define_corners slow fast
  foreach {corner process} {slow SS fast FF} {
    foreach vt {LVT RVT SLVT} {
      foreach {group version} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
        read_liberty -corner $corner \
          [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_${version}.lib*]
      }
    }
    read_liberty -corner $corner $platform_dir/lib/NLDM/fakeram_256x64.lib
  }
}

# =============================================================================
# Design settings
# =============================================================================

proc design_settings {} {
  global platform_dir project_dir

  read_sdc $project_dir/flow/sdc/vpe_tile.sdc

  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5

  # The platform gives M8 and M9 no resistance, and the grid checks stop on
  # that. The values are the extraction rules'.
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1

  set_routing_layers -signal M2-M7 -clock M4-M7
  set_global_routing_layer_adjustment M2-M7 0.25

  # The platform's barred sizes, flops without a scan twin, and the clock
  # gates, which the RTL places. SLVT stays out until its share is needed.
  set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* SDFL* ICG* *_SL}]
}

# Setup repair. A speed grade may let it use SLVT (flow_setup_slvt in its
# settings), which is barred again afterwards, so that hold repair and the
# tree never pick it. The tile keeps SLVT barred throughout.
proc repair_setup {args} {
  set slvt [expr {[info exists ::flow_setup_slvt] && $::flow_setup_slvt}]
  if {$slvt} {
    unset_dont_use [get_lib_cells *_SL]
    set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* SDFL* ICG*}]
  }
  repair_timing -setup {*}$args
  if {$slvt} {
    set_dont_use [get_lib_cells *_SL]
    report_slvt_share
  }
}

proc report_slvt_share {} {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match TAPCELL* $name] || [[$inst getMaster] isBlock]} continue
    incr cells
    if {[string match *_SL $name]} { incr slvt }
  }
  utl::report [format "SLVT %d of %d cells, %.1f%%" $slvt $cells [expr {100.0 * $slvt / $cells}]]
}

proc load_design {name} {
  global pnr_dir
  read_db $pnr_dir/$name
  design_settings
}

# The database records its stage (floorplan, pins, pdn, scan, gpl, place),
# so the floorplan check knows whether cells are legalized yet.
proc save_design {name} {
  global pnr_dir
  set block [ord::get_db_block]
  regexp {^\d+_([a-z]+)} $name -> stage
  set property [odb::dbStringProperty_find $block flow_stage]
  if {$property eq "NULL"} {
    odb::dbStringProperty_create $block flow_stage $stage
  } else {
    $property setValue $stage
  }
  write_db $pnr_dir/$name
}
