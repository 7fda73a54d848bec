# =============================================================================
# gated_trees.tcl : clock gates and the tree cells below them
# =============================================================================

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set channel [open $::env(TREE_LIST) w]
puts $channel "instance\tgate"

# buffers and inverters below a gate's output, down to its registers
proc tree_cells {net} {
  set cells {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      lappend cells [$inst getName]
      set output [$inst findITerm Y]
      if {[$output getNet] ne "NULL"} { lappend cells {*}[tree_cells [$output getNet]] }
    }
  }
  return $cells
}

set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set gate [$inst getName]
  puts $channel "$gate\t$gate"
  set net [[$inst findITerm GCLK] getNet]
  if {$net ne "NULL"} {
    foreach cell [tree_cells $net] { puts $channel "$cell\t$gate" }
  }
  incr gates
}
close $channel
if {!$gates} {
  error "gated_trees: no clock gate in $::env(CHECK_ODB)"
}
puts "gated_trees: $gates gates listed in $::env(TREE_LIST)"
