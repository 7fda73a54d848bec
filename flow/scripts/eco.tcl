# =============================================================================
# eco.tcl : routed-database fixes on extracted parasitics at SS
# =============================================================================

# Placement estimates missed a few nets over the slew limit, a few port
# inputs short of hold at FF, one setup endpoint and the SRAM clock lead of
# some banks. Each is fixed here on the routed database, from the extracted
# parasitics, with as few cell changes as possible, and only the nets whose
# pins change are routed again.
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] corner.tcl]
if {[info exists ::env(FLOW_ECO_SETTINGS)] && $::env(FLOW_ECO_SETTINGS) ne ""} {
  source $project_dir/$::env(FLOW_ECO_SETTINGS)
}
set eco_input  [file rootname $::env(ECO_INPUT)]
set eco_output $::env(ECO_OUTPUT)
read_db $pnr_dir/$eco_input.odb
read_routed_timing $pnr_dir/$eco_input.spef $project_dir/flow/sdc/vpe_tile.sdc
design_settings
set_propagated_clock [all_clocks]

set db    [ord::get_db]
set block [ord::get_db_block]

# Every net whose pins change below is routed again. A net's signature
# holds its pins with their cells, places and orientations.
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

set fast_list {}
set channel [open $report_dir/eco_fast_$eco_input.txt]
foreach line [split [read $channel] "\n"] {
  if {$line ne ""} { lappend fast_list $line }
}
close $channel

proc location_of {inst} {
  lassign [$inst getLocation] x y
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

global_route -start_incremental

# =============================================================================
# SRAM clock taps
# =============================================================================

foreach line $fast_list {
  if {[lindex $line 0] ne "tap"} continue
  lassign $line - bank tap_name
  set buffer [$block findInst u_memory.u_store.u_bank${bank}_sram_clock_buffer]
  set input [$buffer findITerm A]
  set old_tap [[$input getNet] getName]
  $input disconnect
  $input connect [$block findNet $tap_name]
  utl::report "eco: bank $bank SRAM clock moved from $old_tap to $tap_name"
}

# A lead over 110 ps at SS takes delay buffers of about 20 ps each ahead of
# the bank's macro buffer, so that it stays under the 120 ps bound. A speed
# grade's settings may put them after the macro buffer instead
# (flow_sram_delay_after_buffer), so that the tree net that feeds the bank
# keeps its pins and its route: routed again in the ECO, that net's long
# branches to the far banks came out up to 56 ps slower at FF.
set delay_after_buffer [expr {[info exists ::flow_sram_delay_after_buffer] && $::flow_sram_delay_after_buffer}]
set delay_master [$db findMaster BUFx2_ASAP7_75t_L]
for {set bank 0} {$bank < 8} {incr bank} {
  set prefix u_memory.u_store.u_bank$bank
  set buffer [$block findInst ${prefix}_sram_clock_buffer]
  set registers [lmap inst [$block getInsts] {
    expr {[string match "$prefix.*_q*" [$inst getName]] ? "[$inst getName]/CLK" : [continue]}
  }]
  set macros [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] isBlock] && [string match "$prefix.*" [$inst getName]] ? "[$inst getName]/clk" : [continue]}
  }]
  set register_arrival [expr {[::tcl::mathop::+ {*}[lmap pin $registers { get_property [get_pins $pin] arrival_max_rise }]] / double([llength $registers])}]
  set macro_arrival [expr {[::tcl::mathop::+ {*}[lmap pin $macros { get_property [get_pins $pin] arrival_max_rise }]] / double([llength $macros])}]
  set lead [expr {$register_arrival - $macro_arrival}]
  set count [expr {$lead > 110.0 ? int(ceil(($lead - 95.0) / 20.0)) : 0}]
  for {set index 0} {$index < $count} {incr index} {
    set name ${prefix}_sram_clock_eco_delay$index
    while {[$block findInst $name] ne "NULL"} { append name _a }
    # After the buffer, the delay drives the two macros' clock pins, which
    # a BUFx2 took 70 ps to switch at FF in run g4's first try: it is then a
    # copy of the bank's SRAM clock buffer.
    set master [expr {$delay_after_buffer ? [$buffer getMaster] : $delay_master}]
    set delay [odb::dbInst_create $block $master $name]
    set delayed [odb::dbNet_create $block ${name}_clk]
    $delayed setSigType CLOCK
    if {$delay_after_buffer} {
      # buffer -> delay -> macros: the macros keep their net
      set output [$buffer findITerm Y]
      set macro_net [$output getNet]
      $output disconnect
      $output connect $delayed
      [$delay findITerm A] connect $delayed
      [$delay findITerm Y] connect $macro_net
    } else {
      set input [$buffer findITerm A]
      set feed [$input getNet]
      $input disconnect
      $input connect $delayed
      [$delay findITerm A] connect $feed
      [$delay findITerm Y] connect $delayed
    }
    $delay setLocation {*}[$buffer getLocation]
    $delay setPlacementStatus PLACED
  }
  utl::report [format "eco: bank %d SRAM clock %.1f ps ahead at SS, %d delay buffers added" $bank $lead $count]
}

# =============================================================================
# Gated branches
# =============================================================================

# On placement estimates the tree stage set the register file's gated
# branches level with the free registers, but on routed wires they still
# arrive about 45 ps ahead at SS. Each clock gate takes further delay
# buffers of about 22 ps ahead of its clock pin, as many as the gap holds.
proc clock_sinks {net through_gates} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      lappend sinks $inst
    } elseif {[string match BUF* $master] || ($through_gates && [string match ICG* $master])} {
      set output [$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]]
      if {[$output getNet] ne "NULL"} { lappend sinks {*}[clock_sinks [$output getNet] $through_gates] }
    }
  }
  return $sinks
}

proc late_arrival {insts} {
  set values [lmap inst $insts { get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise }]
  return [expr {[::tcl::mathop::+ {*}$values] / double([llength $values])}]
}

set free_arrival [late_arrival [clock_sinks [$block findNet clk] 0]]
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} continue
  set sinks [clock_sinks [[$gate findITerm GCLK] getNet] 1]
  if {![llength $sinks]} continue
  set early [expr {$free_arrival - [late_arrival $sinks]}]
  set count [expr {$early > 11.0 ? int(round($early / 22.0)) : 0}]
  for {set index 0} {$index < $count} {incr index} {
    set clock_pin [$gate findITerm CLK]
    set feed [$clock_pin getNet]
    set name [$gate getName]_eco_delay$index
    while {[$block findInst $name] ne "NULL"} { append name _a }
    set delay [odb::dbInst_create $block $delay_master $name]
    set delayed [odb::dbNet_create $block ${name}_clk]
    $delayed setSigType CLOCK
    $clock_pin disconnect
    $clock_pin connect $delayed
    [$delay findITerm A] connect $feed
    [$delay findITerm Y] connect $delayed
    $delay setLocation {*}[$gate getLocation]
    $delay setPlacementStatus PLACED
  }
  utl::report [format "eco: %s %.1f ps ahead of the free registers at SS, %d delay buffers added" \
    [$gate getName] $early $count]
}

# =============================================================================
# Scan output buffers
# =============================================================================

# The chains end on flops stitched after the ports were buffered, so each
# scan output gets its own buffer at the pin.
for {set index 0} {$index < 8} {incr index} {
  set port [$block findBTerm "scan_out\[$index\]"]
  set box [[lindex [$port getBPins] 0] getBBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -load_pins [get_ports "scan_out\[$index\]"] \
    -location [list [expr {$x - 2.0}] $y] -buffer_name scan_out_buffer_$index
}

# =============================================================================
# Slew
# =============================================================================

# A net over the slew limit at SS, or at FF in the fast session's list, or a
# driver over its capacitance limit, is mended here. A buffer or inverter
# that drives it is sized up once, and otherwise the net gets a buffer for
# all its loads. Global route repairs capacitance on estimated wires, and a
# routed wire can still take a small gate over its limit.
with_output_to_variable slew_text { report_check_types -max_slew -violators }
with_output_to_variable capacitance_text { report_check_types -max_capacitance -violators }
set slew_nets {}
foreach line [split "$slew_text\n$capacitance_text" "\n"] {
  if {[regexp {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+\s+\(VIOLATED\)} $line -> pin_name]} {
    set net [[sta::sta_to_db_pin [get_pins $pin_name]] getNet]
    dict set slew_nets [$net getName] $net
  }
}
foreach line $fast_list {
  if {[lindex $line 0] eq "slew"} { dict set slew_nets [lindex $line 1] [$block findNet [lindex $line 1]] }
}

# A speed grade's settings may give capacitance a margin
# (flow_capacitance_margin, a fraction of the Liberty limit): a driver whose
# load at SS on this session's extraction comes within it of the limit is
# mended as well. Sign-off's extraction read a pin 0.48 fF over a limit of
# 23.04 fF that this session's extraction had read under it. The tile sets
# no margin and lists violators alone.
if {[info exists ::flow_capacitance_margin] && $::flow_capacitance_margin > 0.0} {
  set capacitance_limits {}
  foreach file [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_SS_nldm_2*.lib*] {
    if {[string match *_SRAM_* $file]} continue
    set channel [open $file rb]
    set text [read $channel]
    close $channel
    if {[string match *.gz $file]} { set text [zlib gunzip $text] }
    set cell ""
    set pin ""
    foreach line [split $text "\n"] {
      if {[regexp {^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> cell]} {
        set pin ""
      } elseif {[regexp {^\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> pin]} {
      } elseif {$pin ne "" && [regexp {^\s*max_capacitance\s*:\s*([\d.]+)} $line -> limit]} {
        dict set capacitance_limits $cell/$pin $limit
      }
    }
  }
  # Clock nets keep their tree: a buffer there would move the clock.
  set clock_nets {}
  foreach clock_net [sta::find_all_clk_nets] { dict set clock_nets [$clock_net getName] 1 }
  set near_count 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $slew_nets [$net getName]]
        || [dict exists $clock_nets [$net getName]]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set key "[[[$driver getInst] getMaster] getName]/[[$driver getMTerm] getName]"
    if {![dict exists $capacitance_limits $key]} continue
    set limit [dict get $capacitance_limits $key]
    set sta_net [sta::find_net [$net getName]]
    if {$sta_net eq "NULL"} { utl::error FLW 23 "eco: net [$net getName] not found by the timer" }
    set load [expr {[$sta_net capacitance [sta::cmd_scene] max] * 1e15}]
    if {$load > (1.0 - $::flow_capacitance_margin) * $limit} {
      dict set slew_nets [$net getName] $net
      incr near_count
      utl::report [format "eco: capacitance %.2f fF on %s, within %.0f%% of %s's %.2f fF" \
        $load [$net getName] [expr {100.0 * $::flow_capacitance_margin}] $key $limit]
    }
  }
  utl::report "eco: $near_count drivers within the capacitance margin"
}
set stronger {
  BUF  BUFx16f_ASAP7_75t_L
  INV  INVx8_ASAP7_75t_L
}
dict for {name net} $slew_nets {
  set driver [[$net getFirstOutput] getInst]
  set kind [[$driver getMaster] getName]
  regexp {^([A-Z]+)} $kind -> family
  if {[dict exists $stronger $family] && $kind ne [dict get $stronger $family]} {
    $driver swapMaster [$db findMaster [dict get $stronger $family]]
    utl::report "eco: slew on $name, driver [$driver getName] $kind sized to [dict get $stronger $family]"
  } else {
    set loads {}
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      lappend loads [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      lassign [location_of [$iterm getInst]] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }

    # A weak driver gets the buffer beside it, to drive the long wire. A
    # driver that is already the strongest gets it among its loads, so that
    # it drives one wire to the buffer and the buffer the local loads.
    set place [location_of $driver]
    if {[dict exists $stronger $family]} {
      set place [list [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]]
    }
    insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -load_pins $loads \
      -location $place -buffer_name slew_buffer
    utl::report "eco: slew on $name, driver [$driver getName] $kind, buffer for [llength $loads] loads"
  }
}

# =============================================================================
# Setup
# =============================================================================

# Cells on a path under the margin become LVT, or SLVT where a speed grade's
# settings allow it in setup repair, and those of drive 1 get drive 2 where
# the library has it. A flavour change keeps the footprint, a size change
# moves the cell in legalization.
set setup_margin 5.0
set faster_flavour [expr {[info exists ::flow_setup_slvt] && $::flow_setup_slvt ? "SL" : "L"}]
foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
                    -slack_max $setup_margin] {
  set swapped 0
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output" || [llength [get_ports -quiet [get_full_name $pin]]]} continue
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set kind [[$inst getMaster] getName]
    regexp {^(.*)_(L|R|SL)$} $kind -> base
    set faster [$db findMaster [regsub {x1$} $base x2]_$faster_flavour]
    if {$faster eq "NULL"} { set faster [$db findMaster ${base}_$faster_flavour] }
    if {$faster eq "NULL" || [$faster getName] eq $kind} continue
    $inst swapMaster $faster
    incr swapped
  }
  utl::report [format "eco: setup %.1f ps at %s, %d cells faster" [get_property $path_end slack] \
    [get_full_name [get_property $path_end endpoint]] $swapped]
}

# =============================================================================
# Hold
# =============================================================================

# Each endpoint under the hold margin at FF gets delay buffers on its data
# pin, about 9 ps each at FF, where its setup slack at SS allows.
set hold_margin 5.0
set buffer_delay 9.0
set hold_count 0
foreach line $fast_list {
  if {[lindex $line 0] ne "hold"} continue
  lassign $line - pin_name slack
  set pin [get_pins $pin_name]
  set setup [get_property $pin slack_max]
  set count [expr {int(ceil(($hold_margin - $slack) / $buffer_delay))}]
  if {$setup < $count * 20.0 + 20.0} {
    utl::warn FLW 22 "eco: hold $slack ps at $pin_name left, setup slack $setup ps"
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  for {set index 0} {$index < $count} {incr index} {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin \
      -location [location_of [$iterm getInst]] -buffer_name hold_eco
    incr hold_count
  }
}
utl::report "eco: $hold_count hold buffers"

# =============================================================================
# Legalization
# =============================================================================

# Only new and resized cells move.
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

# =============================================================================
# Incremental route
# =============================================================================

set signatures_after [net_signatures]
set rerouted 0
dict for {name pins} $signatures_after {
  if {[dict exists $signatures_before $name] && [dict get $signatures_before $name] eq $pins} continue
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  incr rerouted
}
utl::report "eco: $rerouted nets to route again"
global_connect
global_route -end_incremental

# The router can stop on a pin without an access point (DRT-1231) on a net
# that keeps its old wire beside the changed cells. That net loses its wire
# and gets a new guide, and the route runs again, at most three times.
set attempt 0
while {1} {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $report_dir/drc_eco.rpt -droute_end_iter 64 -verbose 1} message]
  set route_log [utl::teeStringEnd]
  if {!$failed} break
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $route_log]
  if {$pins eq "" || [incr attempt] > 3} { error $message }
  global_route -start_incremental
  foreach {- pin_name} $pins {
    regexp {^(.*)/([^/]+)$} $pin_name -> inst_name term_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ {}} $inst_name]] }
    if {$inst eq "NULL"} { error "eco: no instance $inst_name for $pin_name" }
    set net [[$inst findITerm $term_name] getNet]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    utl::report "eco: $pin_name had no access point, net [$net getName] routed again"
  }
  global_route -end_incremental
}
check_antennas -report_file $report_dir/antenna_eco.txt

save_design $eco_output
