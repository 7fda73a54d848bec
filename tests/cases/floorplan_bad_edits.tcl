# =============================================================================
# floorplan_bad_edits.tcl : placed database with four floorplan faults
# =============================================================================

read_db $::env(BAD_SOURCE)
set block [ord::get_db_block]

# bank 0 low macro turned back to R0, pins west
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {u_bank0\W+u_sram_lo} [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setPlacementStatus FIRM
  }
}

# one row ring output moved to the north edge on M5
set die [ord::dbu_to_microns [[$block getDieArea] xMax]]
place_pin -pin_name {row_out_data[5]} -layer M5 -location [list 20.0 [expr {$die - 0.1}]] \
  -pin_size {0.024 0.2} -force_to_die_boundary

# scan chain 3 cut after its first flop
set net [[$block findBTerm {scan_in[3]}] getNet]
set flop ""
while {$flop eq ""} {
  set load [[lindex [$net getITerms] 0] getInst]
  if {[string match SDFH* [[$load getMaster] getName]]} {
    set flop $load
  } else {
    set net [[$load findITerm Y] getNet]
  }
}
set output [[$flop findITerm QN] getNet]
foreach iterm [$output getITerms] {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    $iterm disconnect
  }
}

# a logic cell moved into the bank 2 channel
set low ""
set high ""
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {[regexp {u_bank2\W+u_sram_lo} [$inst getName]]} { set low [$inst getBBox] }
  if {[regexp {u_bank2\W+u_sram_hi} [$inst getName]]} { set high [$inst getBBox] }
}
set middle_x [expr {([$low xMax] + [$high xMin]) / 2}]
set middle_y [expr {([$low yMin] + [$low yMax]) / 2}]
foreach inst [$block getInsts] {
  if {[string match NAND2x1* [[$inst getMaster] getName]]} {
    $inst setLocation $middle_x $middle_y
    break
  }
}

write_db $::env(BAD_TARGET)
