# =============================================================================
# eco_ports.tcl : a buffer at every input port that meets logic
# =============================================================================

# The scan chains are stitched again after the tree, and a chain whose head
# flop changed loses the buffer that placement put at its scan input. Every
# input port whose net reaches a cell other than a buffer gets one at its
# pin here, and only the nets whose pins change are routed again.
source [file join [file dirname [info script]] setup.tcl]
load_design 5_eco.odb

set block [ord::get_db_block]

proc net_signatures {} {
  set signatures {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
    }
    foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

set signatures_before [net_signatures]
set masters_before {}
foreach inst [$block getInsts] { dict set masters_before [$inst getName] [[$inst getMaster] getName] }

global_route -start_incremental

# =============================================================================
# Port buffers
# =============================================================================

set buffered 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} continue
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
  set bare {}
  foreach iterm [$net getITerms] {
    if {![regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
      lappend bare "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  if {![llength $bare]} continue
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  set name [$bterm getName]
  set loads [get_pins [lmap pin [lsort $bare] {string map {\\ {}} $pin}]]
  insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -load_pins $loads \
    -location [list [expr {$x + 2.0}] $y] -buffer_name port_buffer
  utl::report "eco_ports: $name meets [llength $bare] pins directly, buffered"
  incr buffered

  # The hold list was taken before this buffer sped up the chain head's
  # wire, so a scan input also gets two BUFx2 at its flop, about 18 ps at
  # FF and 30 ps at SS, which its input budget leaves room for.
  if {[llength [lsearch -all -inline -not -glob $bare */SI]] == 0} {
    foreach pin $loads {
      lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] load_x load_y
      for {set index 0} {$index < 2} {incr index} {
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin \
          -location [list [ord::dbu_to_microns $load_x] [ord::dbu_to_microns $load_y]] -buffer_name hold_ports
      }
    }
    utl::report "eco_ports: $name drives scan inputs, 2 hold buffers at each"
  }
}
utl::report "eco_ports: $buffered input ports buffered"

# =============================================================================
# Hold and slew left by the ECO
# =============================================================================

# The list comes from flow/scripts/ports_list.tcl at FF. A hold endpoint
# takes a BUFx2 (about 9 ps at FF) for each 9 ps of its gap. A net near the
# slew limit has its buffer or inverter driver sized up where a stronger one
# exists, and otherwise gets a buffer halfway along, between the driver and
# its loads, to split the wire.
if {[info exists ::env(PORTS_LIST)] && $::env(PORTS_LIST) ne ""} {
  set channel [open $report_dir/$::env(PORTS_LIST)]
  set list_lines [split [string trim [read $channel]] "\n"]
  close $channel
  set hold_count 0
  set slew_count 0
  foreach line $list_lines {
    if {[lindex $line 0] eq "hold"} {
      lassign $line - pin_name slack
      set pin [get_pins [string map {\\ {}} $pin_name]]
      lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
      set count [expr {int(ceil((3.0 - $slack) / 9.0))}]
      for {set index 0} {$index < $count} {incr index} {
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin \
          -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name hold_ports
        incr hold_count
      }
    } elseif {[lindex $line 0] eq "slew"} {
      set net [$block findNet [lindex $line 1]]
      set driver [[$net getFirstOutput] getInst]
      set kind [[$driver getMaster] getName]
      set stronger [dict get {BUF BUFx16f_ASAP7_75t_L INV INVx8_ASAP7_75t_L} \
                      [expr {[string match INV* $kind] ? "INV" : "BUF"}]]
      set drive 0
      set strongest 0
      if {[regexp {^(BUF|INV)x(\d+)} $kind -> - drive]} { regexp {x(\d+)} $stronger -> strongest }
      if {$drive < $strongest} {
        $driver swapMaster [[ord::get_db] findMaster $stronger]
        utl::report "eco_ports: slew on [$net getName], driver [$driver getName] $kind sized to $stronger"
      } else {
        set loads {}
        set sum_x 0.0
        set sum_y 0.0
        foreach iterm [$net getITerms] {
          if {![$iterm isInputSignal]} continue
          lappend loads [get_pins [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
          lassign [[$iterm getInst] getLocation] x y
          set sum_x [expr {$sum_x + $x}]
          set sum_y [expr {$sum_y + $y}]
        }
        lassign [$driver getLocation] x y
        set place [list [ord::dbu_to_microns [expr {int(($x + $sum_x / [llength $loads]) / 2)}]] \
                        [ord::dbu_to_microns [expr {int(($y + $sum_y / [llength $loads]) / 2)}]]]
        insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -load_pins $loads -location $place -buffer_name slew_ports
        utl::report "eco_ports: slew on [$net getName], driver [$driver getName] $kind, buffer halfway to [llength $loads] loads"
      }
      incr slew_count
    }
  }
  utl::report "eco_ports: $hold_count hold buffers, $slew_count nets near the slew limit"
}

# =============================================================================
# Legalization and incremental route
# =============================================================================

set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  if {[dict exists $masters_before $name] && [dict get $masters_before $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

set signatures_after [net_signatures]
set rerouted 0
dict for {name pins} $signatures_after {
  if {[dict exists $signatures_before $name] && [dict get $signatures_before $name] eq $pins} continue
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  incr rerouted
}
utl::report "eco_ports: $rerouted nets to route again"
global_connect
global_route -end_incremental
detailed_route -output_drc $report_dir/drc_ports.rpt -droute_end_iter 64 -verbose 1

save_design 5_ports.odb
