# =============================================================================
# place.tcl : spare cells, placement repair and legalization
# =============================================================================

source [file join [file dirname [info script]] setup.tcl]
load_design 3_gpl.odb

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# =============================================================================
# Spare cells
# =============================================================================

# The bank-select logic is the fan-in of the bank enable registers, the flops
# that drive the macros' ce_in pins. Its start registers tell the load/store
# side from the DMA side, and each side gets its spares at the centre of the
# gates that its own registers reach.
proc driver_flop {net} {
  for {set depth 0} {$depth < 3 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    if {[string match SDFH* [[$inst getMaster] getName]]} { return $inst }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

proc fanin_cone {flop depth_limit} {
  set cone {}
  set starts {}
  set frontier [list [[$flop findITerm D] getNet]]
  for {set depth 0} {$depth < $depth_limit && [llength $frontier]} {incr depth} {
    set next {}
    foreach net $frontier {
      if {$net eq "NULL"} continue
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} continue
      set inst [$driver getInst]
      if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend starts $inst
        continue
      }
      if {[dict exists $cone $inst]} continue
      dict set cone $inst 1
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { lappend next [$iterm getNet] }
      }
    }
    set frontier $next
  }
  return [list [dict keys $cone] [lsort -unique $starts]]
}

proc fanout_cells {flops depth_limit} {
  set reached {}
  set frontier {}
  foreach flop $flops { lappend frontier [[$flop findITerm QN] getNet] }
  for {set depth 0} {$depth < $depth_limit && [llength $frontier]} {incr depth} {
    set next {}
    foreach net $frontier {
      if {$net eq "NULL"} continue
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[dict exists $reached $inst] || [[$inst getMaster] isBlock]} continue
        if {[string match SDFH* [[$inst getMaster] getName]]} continue
        dict set reached $inst 1
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} { lappend next [$output getNet] }
        }
      }
    }
    set frontier $next
  }
  return $reached
}

set enables {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set flop [driver_flop [[$inst findITerm ce_in] getNet]]
    if {$flop ne ""} { lappend enables $flop }
  }
}
set enables [lsort -unique $enables]

set select_cells {}
set select_starts {}
foreach flop $enables {
  lassign [fanin_cone $flop 12] cells starts
  lappend select_cells {*}$cells
  lappend select_starts {*}$starts
}
set select_cells [lsort -unique $select_cells]
set select_starts [lsort -unique $select_starts]
utl::report "spares: [llength $enables] bank enables, [llength $select_cells] select gates, [llength $select_starts] start registers"

proc centre {cells} {
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $cells {
    lassign [$inst getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {int($sum_x / [llength $cells])}] [expr {int($sum_y / [llength $cells])}]]
}

set sides {}
foreach {side pattern} {lsu {*lsu*} dma {*dma*}} {
  set starts [lmap flop $select_starts {expr {[string match $pattern [$flop getName]] ? $flop : [continue]}}]
  set reached [fanout_cells $starts 12]
  set cells [lmap inst $select_cells {expr {[dict exists $reached $inst] ? $inst : [continue]}}]
  if {![llength $cells]} { set cells $select_cells }
  dict set sides $side [centre $cells]
  utl::report "spares: $side side from [llength $starts] registers and [llength $cells] gates"
}

# Each side gets the same set. Inputs are tied low, and the gates are kept
# from repair and removal. The flops stay free, because a dont_touch flop
# stops the clock tree builder.
set spare_set {
  XOR2x2_ASAP7_75t_L  4
  NAND2x1_ASAP7_75t_L 4
  NOR2x1_ASAP7_75t_L  4
  INVx1_ASAP7_75t_L   4
  INVx2_ASAP7_75t_L   2
  BUFx2_ASAP7_75t_L   4
  SDFHx1_ASAP7_75t_L  2
}

set spares {}
dict for {side location} $sides {
  lassign $location x y
  set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_L] spare_${side}_tie]
  set tied [odb::dbNet_create $block spare_${side}_low]
  [$tie findITerm L] connect $tied
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  foreach {cell count} $spare_set {
    for {set index 0} {$index < $count} {incr index} {
      set kind [string tolower [lindex [split $cell _] 0]]
      set inst [odb::dbInst_create $block [$db findMaster $cell] spare_${side}_${kind}_$index]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { $iterm connect $tied }
      }
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      if {![string match SDFH* $cell]} { lappend spares [$inst getName] }
    }
  }
  lappend spares [$tie getName]
}
global_connect
set_dont_touch [get_cells $spares]
puts "spares: [llength $spares] cells kept near the bank select"

# =============================================================================
# Placement repair
# =============================================================================

estimate_parasitics -placement
repair_design

# SLVT stays barred on the tile, so timing is repaired with LVT and RVT
# alone. The 30 ps margin is kept for the skew of the clock tree, which is
# still ideal here.
repair_setup -repair_tns 100 -setup_margin 30

# =============================================================================
# Legalization
# =============================================================================

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_tns
report_wns
report_design_area

global_connect
save_design 3_place.odb
