# =============================================================================
# clock_report.tcl : clock insertion delay, skew and SRAM clock lead
# =============================================================================

# Judges the built tree of CHECK_ODB in the functional mode at one corner
# (CLOCK_CORNER, SS, TT or FF), one corner a session as sign-off times them.
# Limits: insertion delay at most 450 ps, a spread of register clock
# arrivals of at most 50 ps, and every bank's macros 30 to 120 ps ahead of
# its input registers.

set project_dir [file normalize [file join [file dirname [info script]] ..]]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set corner [expr {[info exists ::env(CLOCK_CORNER)] ? $::env(CLOCK_CORNER) : "SS"}]
source $project_dir/flow/scripts/corner.tcl

set_thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 4}]
read_corner_liberty $corner
set odb_file [file normalize $::env(CHECK_ODB)]
read_db $odb_file

set insertion_limit 450.0
set skew_limit      50.0
set lead_min        30.0
set lead_max        120.0

# A routed database is extracted through a SPEF beside it, an unrouted one
# estimated from placement.
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} { set routed 1; break }
}
set ::env(SIGNOFF_MODE) func
if {$routed} {
  read_routed_timing [file rootname $odb_file].clock.spef $project_dir/flow/sdc/vpe_tile.sdc
} else {
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  set ::clock_tree_built 1
  read_sdc $project_dir/flow/sdc/vpe_tile.sdc
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
}

set misses 0
proc judge {ok text} {
  global misses
  if {$ok} {
    puts "ok    $text"
  } else {
    incr misses
    puts "MISS  $text"
  }
}

# =============================================================================
# Registers
# =============================================================================

set registers {}
set macro_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macro_pins "[$inst getName]/clk"
  } elseif {[string match SDFH* [$master getName]] && ![string match spare_* [$inst getName]]} {
    lappend registers "[$inst getName]/CLK"
  }
}
if {![llength $registers] || [llength $macro_pins] != 16} {
  error "clock_report: found [llength $registers] registers and [llength $macro_pins] macro clock pins"
}

proc arrivals {pins side} {
  return [lmap pin $pins { get_property [get_pins $pin] arrival_${side}_rise }]
}

proc mean {values} {
  return [expr {[::tcl::mathop::+ {*}$values] / double([llength $values])}]
}

puts "clock_report: $odb_file at $corner, [llength $registers] registers, routed $routed"
set times [lmap pin $registers { get_property [get_pins $pin] arrival_max_rise }]
set low  [tcl::mathfunc::min {*}$times]
set high [tcl::mathfunc::max {*}$times]
puts [format "%s  insertion mean %.1f ps, min %.1f, max %.1f" $corner [mean $times] $low $high]
judge [expr {$high <= $insertion_limit}] [format "%s insertion delay %.1f ps at most %.0f" $corner $high $insertion_limit]
judge [expr {$high - $low <= $skew_limit}] [format "%s register skew %.1f ps at most %.0f" $corner [expr {$high - $low}] $skew_limit]
set order [lsort -real -indices $times]
foreach {label index} [list earliest [lindex $order 0] latest [lindex $order end]] {
  puts [format "      %-8s %7.1f ps  %s" $label [lindex $times $index] [lindex $registers $index]]
}

# =============================================================================
# SRAM clock lead
# =============================================================================

for {set bank 0} {$bank < 8} {incr bank} {
  set prefix u_memory.u_store.u_bank$bank
  set bank_registers [lsearch -all -inline -glob $registers "$prefix.*"]
  set bank_macros    [lsearch -all -inline -glob $macro_pins "$prefix.*"]
  set lead [expr {[mean [arrivals $bank_registers max]] - [mean [arrivals $bank_macros max]]}]
  judge [expr {$lead >= $lead_min && $lead <= $lead_max}] \
    [format "bank %d macros %.1f ps ahead at %s, %.0f to %.0f" $bank $lead $corner $lead_min $lead_max]
}

if {$misses} {
  puts "clock_report: FAIL, $misses misses"
  exit 1
}
puts "clock_report: PASS"
