# =============================================================================
# count_hold_buffers.tcl : hold buffers, those on scan paths apart
# =============================================================================

# Reports the buffers that hold repair added (repair_timing names them
# hold*, the ECO stage hold_eco*) in CHECK_ODB, and how many of them lead
# only to scan inputs through the buffers below them. It judges nothing.

read_db [file normalize $::env(CHECK_ODB)]
set block [ord::get_db_block]

proc scan_only {inst} {
  set frontier [list $inst]
  set loads 0
  set scan 0
  for {set depth 0} {$depth < 40 && [llength $frontier]} {incr depth} {
    set next {}
    foreach cell $frontier {
      foreach output [$cell getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        foreach iterm [[$output getNet] getITerms] {
          if {![$iterm isInputSignal]} continue
          set load [$iterm getInst]
          set kind [[$load getMaster] getName]
          if {[regexp {^(BUF|HB)} $kind]} {
            lappend next $load
            continue
          }
          incr loads
          if {[string match SDFH* $kind] && [[$iterm getMTerm] getName] eq "SI"} { incr scan }
        }
        if {[llength [[$output getNet] getBTerms]]} { incr loads }
      }
    }
    set frontier $next
  }
  return [expr {$loads > 0 && $scan == $loads}]
}

set total 0
set on_scan 0
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} continue
  incr total
  incr on_scan [scan_only $inst]
}
puts "count_hold_buffers: $::env(CHECK_ODB)"
puts "count_hold_buffers: $total hold buffers, $on_scan of them on scan paths"
