# =============================================================================
# gate_arrivals.tcl : clock arrival of each gated branch at one corner
# =============================================================================

# Prints, for each clock gate of CHECK_ODB, its clock pin's arrival, its
# registers' mean and latest arrival, their distance from the free registers'
# mean and the setup slack of its enable, in the functional mode at
# CLOCK_CORNER. It judges nothing.

set project_dir [file normalize [file join [file dirname [info script]] ..]]
set corner [expr {[info exists ::env(CLOCK_CORNER)] ? $::env(CLOCK_CORNER) : "SS"}]
source $project_dir/flow/scripts/corner.tcl
set_thread_count 4
read_corner_liberty $corner
set odb_file [file normalize $::env(CHECK_ODB)]
read_db $odb_file
set ::env(SIGNOFF_MODE) func
read_routed_timing [file rootname $odb_file].clock.spef $project_dir/flow/sdc/vpe_tile.sdc
set block [ord::get_db_block]

proc arrival {pin} { return [get_property [get_pins $pin] arrival_max_rise] }
proc mean {values} { return [expr {[::tcl::mathop::+ {*}$values] / double([llength $values])}] }

# registers by the gate above them
proc gate_of {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} { return [$inst getName] }
    set input [$inst findITerm A]
    if {$input eq "NULL"} { return "" }
    set net [$input getNet]
  }
}

set free {}
set gated {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set pin "[$inst getName]/CLK"
  set gate [gate_of [[$inst findITerm CLK] getNet]]
  set time [arrival $pin]
  if {![string is double -strict $time] || abs($time) > 1e6} continue
  if {$gate eq ""} { lappend free $time } else { dict lappend gated $gate $time }
}
set free_mean [mean $free]
puts [format "gate_arrivals: %s at %s, free registers %d, mean %.1f ps, %.1f to %.1f" \
  $odb_file $corner [llength $free] $free_mean [tcl::mathfunc::min {*}$free] [tcl::mathfunc::max {*}$free]]
puts [format "%-56s %8s %8s %8s %8s %8s" gate "clock" "mean" "latest" "vs free" "enable"]
foreach gate [lsort [dict keys $gated]] {
  set times [dict get $gated $gate]
  puts [format "%-56s %8.1f %8.1f %8.1f %8.1f %8.1f" $gate [arrival "$gate/CLK"] [mean $times] \
    [tcl::mathfunc::max {*}$times] [expr {[mean $times] - $free_mean}] \
    [get_property [get_pins "$gate/ENA"] slack_max]]
}
