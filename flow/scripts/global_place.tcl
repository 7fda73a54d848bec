# =============================================================================
# global_place.tcl : global placement and scan chain stitching
# =============================================================================

source [file join [file dirname [info script]] setup.tcl]
load_design 3_scan.odb

set block [ord::get_db_block]

# =============================================================================
# Netlist clean-up and port buffers
# =============================================================================

remove_buffers
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L

# =============================================================================
# Global placement
# =============================================================================

# Routability-driven placement was tried and left out: six rounds took eight
# minutes and moved the estimated congestion only from 1.21 to 1.19, while
# the global router finds no overflow at 28% usage.
global_placement -timing_driven -density 0.55 -pad_left 1 -pad_right 1

# =============================================================================
# Port buffers
# =============================================================================

# Each port buffer on the west and east edges moves next to its pin, so the
# port net stays short and the buffer, not the neighbour's driver, carries the
# wire into the tile. North and south pins lie over the macro rows, and their
# buffers stay where global placement put them.
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set inset [expr {round(0.5 * $dbu)}]
set moved 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] != 1} continue
  set buffer [[lindex [$net getITerms] 0] getInst]
  if {![string match BUF* [[$buffer getMaster] getName]]} continue
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  if {[$pin xMax] <= [$core xMin]} {
    set x [expr {[$core xMin] + $inset}]
  } elseif {[$pin xMin] >= [$core xMax]} {
    set x [expr {[$core xMax] - $inset - [[$buffer getMaster] getWidth]}]
  } else {
    continue
  }
  $buffer setLocation $x $y
  incr moved
}
utl::report "$moved port buffers moved to their pins"

# =============================================================================
# Bank input registers
# =============================================================================

# Every flop that drives a macro input, directly or through inverters and
# buffers, moves with those cells into the channel beside that macro. The
# cells keep the order of their pins but are packed into the end of the
# channel nearest the band, because the path into them (A) is critical and
# the path out (M) has a whole cycle. A flop that drives both macros of a
# bank (row, enable, write) sits midway.
set reach   [expr {round(3.0 * $dbu)}]
set packing 0.3
set targets {}
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set box [$macro getBBox]
  set pins_east [expr {[$macro getOrient] in {MY R180}}]
  set band_end [expr {[$macro getOrient] in {MX R180} ? [$box yMin] : [$box yMax]}]
  foreach iterm [$macro getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set cells {}
    set net [$iterm getNet]
    for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} break
      set cell [$driver getInst]
      set kind [[$cell getMaster] getName]
      if {![regexp {^(SDFH|BUF|INV)} $kind]} break
      lappend cells $cell
      if {[string match SDFH* $kind]} break
      set net [[$cell findITerm A] getNet]
    }
    if {![llength $cells] || ![string match SDFH* [[[lindex $cells end] getMaster] getName]]} continue
    set pin [$iterm getBBox]
    set x [expr {$pins_east ? [$box xMax] + $reach : [$box xMin] - $reach}]
    set y [expr {round($band_end + $packing * (([$pin yMin] + [$pin yMax]) / 2 - $band_end))}]
    foreach cell $cells {
      dict lappend targets $cell [list $x $y]
    }
  }
}
foreach {cell points} $targets {
  set x [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / double([llength $points]))}]
  set y [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double([llength $points]))}]
  $cell setLocation [expr {$x - [[$cell getMaster] getWidth] / 2}] $y
  $cell setPlacementStatus PLACED
}
utl::report "[dict size $targets] bank input cells moved into the channels"

estimate_parasitics -placement

# =============================================================================
# Scan chains
# =============================================================================

# The flops are cut into eight stripes of equal count from south to north.
# Chain i runs through stripe i from west to east, from scan_in[i] to
# scan_out[i]. Each SI takes the previous flop's QN, so every chain inverts.
set chain_count 8
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  lappend flops [list $inst $x $y]
}
set flops [lsort -integer -index 2 [lsort -integer -index 1 $flops]]
set total [llength $flops]

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Removes the cells that only fed the scan output when it was tied low.
proc remove_dead_driver {net} {
  while {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    set driver [lindex [$net getITerms] 0]
    set inst [$driver getInst]
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net [expr {[llength $inputs] == 1 ? [lindex $inputs 0] : "NULL"}]
  }
}

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $total / $chain_count}]
  set last  [expr {($chain + 1) * $total / $chain_count - 1}]
  set stripe [lsort -integer -index 1 [lrange $flops $first $last]]

  set previous [port_net "scan_in\[$chain\]"]
  foreach item $stripe {
    set flop [lindex $item 0]
    set scan_input [$flop findITerm SI]
    if {[$scan_input getNet] ne "NULL"} {
      $scan_input disconnect
    }
    $scan_input connect $previous
    set previous [[$flop findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain${chain}_[$flop getId]"]
      [$flop findITerm QN] connect $previous
    }
  }

  # The port keeps its buffer, whose input moves from the tie cell to the
  # last flop of the chain.
  set output [$block findBTerm "scan_out\[$chain\]"]
  set driver [[$output getNet] getFirstOutput]
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set sink [[$driver getInst] findITerm A]
  } else {
    set sink $output
  }
  set tied [$sink getNet]
  $sink disconnect
  $sink connect $previous
  remove_dead_driver $tied
  utl::report "scan: chain $chain holds [llength $stripe] flops"
}

global_connect
save_design 3_gpl.odb
