# =============================================================================
# common.tcl : settings and routing steps of the change sessions
# =============================================================================

set project_dir  [file normalize [file join [file dirname [info script]] ..]]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set eco_dir      [file normalize $::env(ECO_PNR)]
set report_dir   $eco_dir/reports
file mkdir $report_dir
set_thread_count $::env(ECO_THREADS)
source $project_dir/flow/scripts/corner.tcl
source $project_dir/flow/scripts/via_rc.tcl

# =============================================================================
# Settings of the flow
# =============================================================================

# The flow's scripts stay as they built the database of record (editing one
# would restamp and rebuild its stages), so the settings and the footprint
# and signature procedures below are copies of those in flow/scripts/setup.tcl
# and flow/scripts/eco.tcl, not shared with them.

# The layers, adjustments and barred cells of the flow's own sessions.
proc eco_settings {} {
  global platform_dir
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1
  set_routing_layers -signal M2-M7 -clock M4-M7
  set_global_routing_layer_adjustment M2-M7 0.25
  set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* SDFL* ICG* *_SL}]
}

# =============================================================================
# Changed cells and nets
# =============================================================================

# A cell's footprint is its master without the threshold flavour, since
# the LVT, RVT and SLVT layouts of a cell share their pins. A flavour swap
# then needs no new wires.
proc footprint {master} {
  return [regsub {_(L|R|SL)$} [$master getName] ""]
}

# A net's signature holds its pins with their footprints, places and
# orientations, so that every net whose pins change is routed again.
proc net_signatures {} {
  set signatures {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [footprint [$inst getMaster]] [$inst getLocation] [$inst getOrient]"
    }
    foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

proc cell_masters {} {
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
    dict set masters [$inst getName] [footprint [$inst getMaster]]
  }
  return $masters
}

# Only new cells and cells of a new footprint move. Fillers make room
# first and are put back by the finishing session.
proc legalize_changed {masters_before} {
  set block [ord::get_db_block]
  set changed 0
  dict for {name master} [cell_masters] {
    if {![dict exists $masters_before $name] || [dict get $masters_before $name] ne $master} { incr changed }
  }
  if {$changed == 0} {
    utl::report "eco: no cell to legalize"
    return
  }
  remove_fillers
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    set name [$inst getName]
    if {[dict exists $masters_before $name] && [dict get $masters_before $name] eq [footprint [$inst getMaster]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  check_placement -verbose
  utl::report "eco: $changed new or resized cells legalized"
}

# Each net whose pins changed loses its wires and is routed again, and the
# list goes to the session's report.
proc route_changed {signatures_before report_file} {
  set block [ord::get_db_block]
  set rerouted {}
  dict for {name pins} [net_signatures] {
    if {[dict exists $signatures_before $name] && [dict get $signatures_before $name] eq $pins} continue
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    lappend rerouted $name
  }
  set channel [open $report_file a]
  foreach name $rerouted { puts $channel "rerouted $name" }
  close $channel
  utl::report "eco: [llength $rerouted] nets to route again"
  global_connect
  global_route -end_incremental
  if {[llength $rerouted]} {
    detailed_route -output_drc $::report_dir/drc_[file rootname [file tail $report_file]].rpt \
      -droute_end_iter 64 -verbose 1
  }
  return $rerouted
}
