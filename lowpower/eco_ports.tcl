# =============================================================================
# eco_ports.tcl : port stage of the low-power tile
# =============================================================================

# The tile's port stage (flow/scripts/eco_ports.tcl), a routed ECO, with the
# endpoints that lowpower/hold_ss.tcl found under 3 ps of hold at SS given
# delay buffers on their data pins in the same ECO: the stage's placement
# and routing of changed nets then serve them too. The buffers go in right
# after the incremental global route starts, by wrapping its command.

rename global_route lp_global_route

proc global_route {args} {
  lp_global_route {*}$args
  if {[lsearch -exact $args -start_incremental] >= 0} { lp_hold_buffers }
}

# A BUFx2 (RVT) adds about 15 ps at SS; an endpoint takes as many as its
# gap needs, where its setup slack at SS keeps 20 ps a buffer and 20 more.
proc lp_hold_buffers {} {
  set margin 3.0
  set buffer_delay 15.0
  set channel [open $::report_dir/hold_ss_5_eco.txt]
  set lines [lsearch -all -inline -glob [split [read $channel] "\n"] "hold *"]
  close $channel
  set count 0
  foreach line $lines {
    if {[lindex $line 0] ne "hold"} continue
    lassign $line - pin_name slack setup
    set buffers [expr {int(ceil(($margin - $slack) / $buffer_delay))}]
    if {$setup < $buffers * 20.0 + 20.0} {
      utl::warn FLW 33 "lp_ports: hold $slack ps at SS at $pin_name left, setup slack $setup ps"
      continue
    }
    set pin [get_pins $pin_name]
    set inst [[sta::sta_to_db_pin $pin] getInst]
    lassign [$inst getLocation] x y
    for {set index 0} {$index < $buffers} {incr index} {
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name hold_ss
      incr count
    }
  }
  utl::report "lp_ports: $count hold buffers for [llength $lines] endpoints under $margin ps at SS"
}

source [file join [file dirname [file normalize [info script]]] .. flow scripts eco_ports.tcl]
