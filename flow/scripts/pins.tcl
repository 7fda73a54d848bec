# =============================================================================
# pins.tcl : port placement by edge and abutment
# =============================================================================

source [file join [file dirname [info script]] setup.tcl]
load_design 2_floorplan.odb

set block [ord::get_db_block]
set die   [ord::dbu_to_microns [[$block getDieArea] xMax]]
set middle [expr {$die / 2}]

# Adjacent pins alternate between the two layers of an edge, so each layer
# carries a pin every 0.192 um (four M4 or M5 tracks, three M6 or M7 tracks).
set pin_step 0.096
array set track_offset {M4 0.012 M5 0.012 M6 0.016 M7 0.016}
array set track_pitch  {M4 0.048 M5 0.048 M6 0.064 M7 0.064}
array set pin_width    {M4 0.024 M5 0.024 M6 0.032 M7 0.032}
set pin_depth 0.2

# Ports of a group, in ring word order (valid, hops, got, resv, data) or in
# name order, each bus from bit 0.
proc group_ports {pattern} {
  set keyed {}
  foreach port [get_ports $pattern] {
    set name [get_full_name $port]
    set bit 0
    regexp {^(.*)\[(\d+)\]$} $name -> base bit
    if {![info exists base]} { set base $name }
    set field [lsearch -exact {valid hops got resv data} [lindex [split $base _] end]]
    lappend keyed [list $field $base $bit $name]
    unset base
  }
  return [lmap item [lsort -integer -index 0 [lsort -index 1 [lsort -integer -index 2 $keyed]]] {lindex $item 3}]
}

proc snap_to_track {layer position} {
  global track_offset track_pitch
  set steps [expr {round(($position - $track_offset($layer)) / $track_pitch($layer))}]
  return [expr {$track_offset($layer) + $steps * $track_pitch($layer)}]
}

# Places the ports of a list along one edge from start, in steps of
# direction times pin_step, alternating between the edge's two layers.
proc place_edge {ports edge start direction} {
  global die pin_step pin_width pin_depth
  set layers [expr {$edge in {west east} ? {M4 M6} : {M5 M7}}]
  set inset  [expr {$pin_depth / 2}]
  set outset [expr {$die - $pin_depth / 2}]
  set index 0
  foreach port $ports {
    set layer [lindex $layers [expr {$index % 2}]]
    set along [snap_to_track $layer [expr {$start + $direction * $index * $pin_step}]]
    switch $edge {
      west  { set location [list $inset $along]; set size [list $pin_depth $pin_width($layer)] }
      east  { set location [list $outset $along]; set size [list $pin_depth $pin_width($layer)] }
      south { set location [list $along $inset]; set size [list $pin_width($layer) $pin_depth] }
      north { set location [list $along $outset]; set size [list $pin_width($layer) $pin_depth] }
    }
    place_pin -pin_name $port -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
  return [expr {$start + $direction * $index * $pin_step}]
}

# Places a group and its abutting partner at the same offsets on opposite
# edges, bit for bit.
proc place_abutting {prefix partner edge opposite start direction} {
  set ports [group_ports ${prefix}*]
  set partners [lmap port $ports {string map [list $prefix $partner] $port}]
  place_edge $partners $opposite $start $direction
  return [place_edge $ports $edge $start $direction]
}

# =============================================================================
# Clock
# =============================================================================

place_pin -pin_name clk -layer M6 -location [list [expr {$pin_depth / 2}] [snap_to_track M6 $middle]] \
  -pin_size [list $pin_depth $pin_width(M6)] -force_to_die_boundary

# =============================================================================
# Row ring, west and east
# =============================================================================

# The forward path and the return path sit just above the clock, at the same
# height on both edges, so abutted tiles join straight across.
set next [place_abutting row_in_      row_out_      west east [expr {$middle + 1.0}] 1]
set next [place_abutting row_wrap_out_ row_wrap_in_ west east [expr {$next + $pin_step}] 1]

# =============================================================================
# Issue link, barrier, reset and scan, west
# =============================================================================

set west_ports [concat \
  [get_full_name [get_ports rst_n]] \
  [group_ports issue_valid] [group_ports issue_ready] [group_ports issue_bundle*] \
  [get_full_name [get_ports barrier_release]] [get_full_name [get_ports barrier_arrive]] \
  [get_full_name [get_ports scan_en]] [group_ports scan_in*]]
place_edge $west_ports west [expr {$middle - 1.0}] -1

# =============================================================================
# Network port and scan outputs, east
# =============================================================================

set net_in_ports [concat \
  [group_ports net_in_valid] [group_ports net_in_ready] [group_ports net_in_rsp_ready] \
  [group_ports net_in_kind*] [group_ports net_in_addr*] [group_ports net_in_data*]]
set next_down [place_edge $net_in_ports east [expr {$middle - 1.0}] -1]
place_edge [group_ports scan_out*] east [expr {$next_down - 1.0}] -1

set net_out_ports [concat \
  [group_ports net_out_valid] [group_ports net_out_ready] [group_ports net_out_rsp_ready] \
  [group_ports net_out_kind*] [group_ports net_out_addr*] [group_ports net_out_data*]]
place_edge $net_out_ports east [expr {$next + 1.0}] 1

# =============================================================================
# Column ring and return channel, north and south
# =============================================================================

# Both groups are centred on the edges. Their wires cross the macro rows on
# M5 and M7, which the macros leave free.
set column_count [expr {[llength [get_ports {col_in_* col_wrap_out_* ret_in_*}]]}]
set start [expr {$middle - $column_count * $pin_step / 2}]
set next [place_abutting col_in_       col_out_      north south $start 1]
set next [place_abutting ret_in_       ret_out_      north south $next 1]
set next [place_abutting col_wrap_out_ col_wrap_in_  north south $next 1]

# =============================================================================
# Check
# =============================================================================

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "pins: [llength $unplaced] ports unplaced: [lrange $unplaced 0 9]"
}

save_design 2_pins.odb
