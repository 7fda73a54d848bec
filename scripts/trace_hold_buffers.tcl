# =============================================================================
# trace_hold_buffers.tcl : where the hold buffers of a final database lead
# =============================================================================

# For each hold buffer of CHECK_ODB (repair_timing names them hold*, the
# ECO stage hold_eco*), walks forward through buffers and combinational
# gates to the registers, macro pins and ports that it reaches, and sorts
# it into one group by the first of them in name order: scan inputs,
# the lanes' E1 operand registers, the DMA queue's descriptor, the four
# port-fed groups (the bundle link, the memory network input, the return
# channel, the ring wraps), SRAM inputs, or other. It prints a line a group
# and the total, and judges nothing.

read_db [file normalize $::env(CHECK_ODB)]
set block [ord::get_db_block]

# The class of an endpoint pin: a register's first two name levels with
# the bus indices removed, with ":SI" for a scan input; "sram" for a macro.
proc endpoint_class {iterm} {
  set inst [$iterm getInst]
  set kind [[$inst getMaster] getName]
  set pin  [[$iterm getMTerm] getName]
  if {[string match fakeram* $kind]} { return sram }
  if {![regexp {^(SDFH|DFF|ICG)} $kind]} { return "" }
  set name [string map {\\ {}} [$inst getName]]
  regsub -all {\[[0-9]+\]} $name {} name
  set class [join [lrange [split $name .] 0 1] .]
  regsub {\$_.*$} $class {} class
  if {$pin eq "SI"} { append class :SI }
  return $class
}

proc group_of {class} {
  foreach {pattern group} {
    *:SI              "scan inputs"
    sram              "SRAM inputs"
    u_memory.u_net*   "memory network input (ports)"
    u_return.*        "return channel (ports)"
    u_col_wrap.*      "ring wraps (ports)"
    u_row_wrap.*      "ring wraps (ports)"
    u_issue.u_link*   "bundle link (ports)"
    u_mem_pipe.dmaq*  "DMA queue descriptor"
    u_lane*.e1_*      "lane E1 operands"
    port              "output ports"
  } {
    if {[string match $pattern $class]} { return $group }
  }
  return other
}

array set count {}
set total 0
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} continue
  incr total
  array unset seen
  set frontier [list $inst]
  set ends {}
  for {set depth 0} {$depth < 40 && [llength $frontier]} {incr depth} {
    set next {}
    foreach cell $frontier {
      foreach output [$cell getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        if {[llength [[$output getNet] getBTerms]]} { lappend ends port }
        foreach load [[$output getNet] getITerms] {
          if {![$load isInputSignal]} continue
          set class [endpoint_class $load]
          if {$class ne ""} { lappend ends $class; continue }
          set next_cell [$load getInst]
          if {[info exists seen($next_cell)]} continue
          set seen($next_cell) 1
          lappend next $next_cell
        }
      }
    }
    set frontier $next
  }
  set ends [lsort -unique $ends]
  set group [expr {[llength $ends] ? [group_of [lindex $ends 0]] : "no endpoint"}]
  if {![info exists count($group)]} { set count($group) 0 }
  incr count($group)
}
puts "trace_hold_buffers: $::env(CHECK_ODB)"
foreach group [lsort [array names count]] {
  puts [format "trace_hold_buffers: %-32s %5d" $group $count($group)]
}
puts "trace_hold_buffers: total $total"
