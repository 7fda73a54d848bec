# =============================================================================
# check_floorplan.tcl : placed design against floorplan and scan targets
# =============================================================================

set project_dir [file normalize [file join [file dirname [info script]] ..]]
set odb_file $project_dir/build/pnr/3_place.odb
if {[info exists ::env(CHECK_ODB)]} {
  set odb_file [file normalize $::env(CHECK_ODB)]
}
set settings_file $project_dir/flow/scripts/setup.tcl
if {[info exists ::env(CHECK_SETTINGS)]} {
  set settings_file [file normalize $::env(CHECK_SETTINGS)]
}

read_db $odb_file
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set misses 0
proc miss {text} {
  global misses
  incr misses
  puts "MISS  $text"
}
proc pass {text} {
  puts "ok    $text"
}
proc um {value} {
  return [format %.3f [ord::dbu_to_microns $value]]
}

puts "check_floorplan: $odb_file"

# =============================================================================
# Outline and utilization
# =============================================================================

set die  [$block getDieArea]
set core [$block getCoreArea]
set aspect [expr {abs([$die dx] - [$die dy]) / double(max([$die dx], [$die dy]))}]
if {$aspect > 0.10} {
  miss "die [um [$die dx]] x [um [$die dy]] um is not square within 10%"
} else {
  pass "die [um [$die dx]] x [um [$die dy]] um, aspect off by [format %.1f [expr {100 * $aspect}]]%"
}

set property [odb::dbDoubleProperty_find $block start_utilization]
if {$property eq "NULL"} {
  miss "the floorplan left no starting utilization"
} else {
  set start [$property getValue]
  if {$start < 0.46 || $start > 0.50} {
    miss "starting utilization [format %.1f [expr {100 * $start}]]%, target 48%"
  } else {
    pass "starting utilization [format %.1f [expr {100 * $start}]]%"
  }
}

# =============================================================================
# Macros
# =============================================================================

# Banks 0 to 3 lie in the north row and 4 to 7 in the south row. The low
# macro of a bank faces east, the high macro west, and both turn their
# control pins to the band.
array set expected_orient {north,lo R180 north,hi MX south,lo MY south,hi R0}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
if {[llength $macros] != 16} {
  miss "[llength $macros] macros, expected 16"
}

set misses_before $misses
set macro_boxes {}
foreach inst $macros {
  set name [$inst getName]
  set box  [$inst getBBox]
  if {![regexp {u_bank(\d+)\W+u_sram_(lo|hi)} $name -> bank half]} {
    miss "macro $name belongs to no bank"
    continue
  }
  set row [expr {$bank < 4 ? "north" : "south"}]
  set orient [$inst getOrient]
  if {$orient ne $expected_orient($row,$half)} {
    miss "bank $bank $half macro is $orient, expected $expected_orient($row,$half)"
  }
  if {$row eq "north" && [$box yMax] != [$core yMax]} {
    miss "bank $bank $half macro is not flush with the north core edge"
  }
  if {$row eq "south" && [$box yMin] != [$core yMin]} {
    miss "bank $bank $half macro is not flush with the south core edge"
  }
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax]} {
    miss "bank $bank $half macro leaves the core"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    miss "bank $bank $half macro is [$inst getPlacementStatus], not fixed"
  }
  set macro($bank,$half) $box
  lappend macro_boxes $box
}

set count [llength $macro_boxes]
for {set i 0} {$i < $count} {incr i} {
  set first [lindex $macro_boxes $i]
  for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
    set second [lindex $macro_boxes $j]
    if {[$first xMin] < [$second xMax] && [$second xMin] < [$first xMax] &&
        [$first yMin] < [$second yMax] && [$second yMin] < [$first yMax]} {
      miss "macros overlap at [um [$first xMin]] [um [$first yMin]]"
    }
  }
}

set channels {}
for {set bank 0} {$bank < 8} {incr bank} {
  if {![info exists macro($bank,lo)] || ![info exists macro($bank,hi)]} continue
  set width [expr {[$macro($bank,hi) xMin] - [$macro($bank,lo) xMax]}]
  if {$width < 11 * $dbu || $width > 15 * $dbu} {
    miss "bank $bank channel is [um $width] um wide, expected about 12 um"
  }
  lappend channels [list $bank [$macro($bank,lo) xMax] [$macro($bank,lo) yMin] [$macro($bank,hi) xMin] [$macro($bank,lo) yMax]]
}
if {$misses == $misses_before} {
  pass "[llength $macros] macros in their rows, orientations and channels, flush and apart"
}

# =============================================================================
# Keep-outs
# =============================================================================

# Rows stop at the macro halos (0.5 um at the sides, 1 um above and below),
# and a soft blockage covers every bank channel.
set halo_x [expr {round(0.5 * $dbu) - 1}]
set halo_y [expr {round(1.0 * $dbu) - 1}]
set crossing 0
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach keep $macro_boxes {
    if {[$box xMax] > [$keep xMin] - $halo_x && [$box xMin] < [$keep xMax] + $halo_x &&
        [$box yMax] > [$keep yMin] - $halo_y && [$box yMin] < [$keep yMax] + $halo_y} {
      incr crossing
    }
  }
}
if {$crossing} {
  miss "$crossing rows reach into a macro halo"
} else {
  pass "rows keep the macro halos"
}

set open_channels 0
foreach channel $channels {
  lassign $channel bank left bottom right top
  set covered 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$blockage isSoft] && [$box xMin] >= $left && [$box xMax] <= $right &&
        [$box yMin] <= $bottom + $halo_y && [$box yMax] >= $top - $halo_y} {
      set covered 1
    }
  }
  if {!$covered} {
    incr open_channels
    miss "bank $bank channel has no soft blockage"
  }
}
if {!$open_channels} {
  pass "every bank channel under a soft blockage"
}

# Once cells are legalized, none comes closer to a macro than its halo, and
# a bank channel holds only that bank's input registers and their clock
# gates, the buffers and inverters of repair, hold and the clock tree (the
# tree builder sets a load inverter beside a leaf buffer), and taps. A register
# is found behind as many as eleven buffers and inverters, since repair and
# hold may chain several.
set bank_cells {}
foreach inst $macros {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    for {set depth 0} {$depth < 12 && $net ne "NULL"} {incr depth} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} break
      set cell [$driver getInst]
      dict set bank_cells $cell 1
      set input [$cell findITerm A]
      if {$input eq "NULL"} break
      set net [$input getNet]
    }
  }
}
foreach cell [dict keys $bank_cells] {
  set clock_pin [$cell findITerm CLK]
  if {$clock_pin eq "NULL"} continue
  set net [$clock_pin getNet]
  for {set depth 0} {$depth < 12 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set gate [$driver getInst]
    if {[string match ICG* [[$gate getMaster] getName]]} {
      dict set bank_cells $gate 1
      break
    }
    set input [$gate findITerm A]
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
}

set stage_property [odb::dbStringProperty_find $block flow_stage]
set legal [expr {$stage_property ne "NULL" && [$stage_property getValue] in {place cts grt route final}}]
set intruders 0
set strangers 0
foreach inst [expr {$legal ? [$block getInsts] : {}}] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x_low y_low x_high y_high
  foreach keep $macro_boxes {
    if {$x_high > [$keep xMin] - $halo_x && $x_low < [$keep xMax] + $halo_x &&
        $y_high > [$keep yMin] - $halo_y && $y_low < [$keep yMax] + $halo_y} {
      incr intruders
      if {$intruders <= 5} { miss "[$inst getName] lies within a macro halo" }
    }
  }
  foreach channel $channels {
    lassign $channel bank left bottom right top
    if {$x_low >= $left && $x_high <= $right && $y_low >= $bottom && $y_high <= $top} {
      set kind [$master getName]
      if {[dict exists $bank_cells $inst]} continue
      if {[regexp {^(BUF|INV|CKINV|HB|TAPCELL|FILLER)} $kind]} continue
      incr strangers
      if {$strangers <= 5} { miss "[$inst getName] ($kind) sits in the bank $bank channel" }
    }
  }
}
if {!$legal} {
  puts "note  cells are not legalized yet, so their keep-outs are not judged"
} elseif {$intruders == 0} {
  pass "no cell inside a macro halo"
}
if {$legal && $strangers == 0} { pass "bank channels hold only their input registers, buffers and taps" }

# =============================================================================
# Pins
# =============================================================================

set edge_groups {
  west  {M4 M6} {clk rst_n issue_* barrier_* row_in_* row_wrap_out_* scan_en scan_in*}
  east  {M4 M6} {row_out_* row_wrap_in_* net_* scan_out*}
  north {M5 M7} {col_in_* col_wrap_out_* ret_in_*}
  south {M5 M7} {col_out_* col_wrap_in_* ret_out_*}
}

proc pin_place {bterm} {
  set bpin [lindex [$bterm getBPins] 0]
  if {$bpin eq ""} { return {} }
  set box [lindex [$bpin getBoxes] 0]
  return [list [[$box getTechLayer] getName] \
    [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_edge {x y} {
  global die
  set distances [list \
    west  $x \
    east  [expr {[$die xMax] - $x}] \
    south $y \
    north [expr {[$die yMax] - $y}]]
  set nearest [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
  return $nearest
}

set wrong 0
set checked 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set place [pin_place $bterm]
  if {![llength $place]} {
    incr wrong
    miss "port $name has no pin"
    continue
  }
  lassign $place layer x y
  set port_place($name) $place
  set edge [pin_edge $x $y]
  set found 0
  foreach {side layers patterns} $edge_groups {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set found 1
        if {$edge ne $side || $layer ni $layers} {
          incr wrong
          if {$wrong <= 5} { miss "port $name is on the $edge edge in $layer, expected $side in $layers" }
        }
        break
      }
    }
    if {$found} break
  }
  if {!$found} {
    incr wrong
    miss "port $name belongs to no edge group"
  }
  incr checked
}
if {$wrong == 0} { pass "$checked ports on their edges and layers" }

# Abutting groups sit at the same offset and on the same layer on opposite
# edges.
set unaligned 0
foreach {group partner axis} {
  row_in_ row_out_ y  row_wrap_out_ row_wrap_in_ y
  col_in_ col_out_ x  col_wrap_out_ col_wrap_in_ x  ret_in_ ret_out_ x
} {
  foreach name [array names port_place ${group}*] {
    set other [string map [list $group $partner] $name]
    if {![info exists port_place($other)]} {
      incr unaligned
      miss "port $name has no partner $other"
      continue
    }
    lassign $port_place($name) layer x y
    lassign $port_place($other) other_layer other_x other_y
    set offset [expr {$axis eq "y" ? $y - $other_y : $x - $other_x}]
    if {$offset != 0 || $layer ne $other_layer} {
      incr unaligned
      if {$unaligned <= 5} { miss "port $name and $other are not abutted" }
    }
  }
}
if {$unaligned == 0} { pass "abutting ring and return channel ports aligned" }

set middle [expr {([$die yMin] + [$die yMax]) / 2}]
if {[info exists port_place(clk)]} {
  if {abs([lindex $port_place(clk) 2] - $middle) > $dbu} {
    miss "clk is not at the middle of the west edge"
  } else {
    pass "clk at the middle of the west edge"
  }
}
foreach {label patterns} {north {col_in_* col_wrap_out_* ret_in_*} south {col_out_* col_wrap_in_* ret_out_*}} {
  set xs {}
  foreach pattern $patterns {
    foreach name [array names port_place $pattern] { lappend xs [lindex $port_place($name) 1] }
  }
  set centre [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  if {abs($centre - ([$die xMin] + [$die xMax]) / 2) > 2 * $dbu} {
    miss "column ring and return channel pins are not centred on the $label edge"
  } else {
    pass "column ring and return channel pins centred on the $label edge"
  }
}

# =============================================================================
# Scan
# =============================================================================

set scan_flops 0
set plain_flops 0
foreach inst [$block getInsts] {
  set kind [[$inst getMaster] getName]
  if {[string match SDFH* $kind] && ![string match spare_* [$inst getName]]} { incr scan_flops }
  if {[string match DFF* $kind]} { incr plain_flops }
}
if {$plain_flops} {
  miss "$plain_flops flops are not scan flops"
}

# Follows a chain from its input port through SI and QN to the output port.
# Repair puts buffers on a chain, hold buffers on the SI branch among them,
# so each step searches the buffer tree below a net for the next SI pin.
proc next_on_chain {net index} {
  set frontier [list $net]
  for {set depth 0} {$depth < 40 && [llength $frontier]} {incr depth} {
    set next {}
    foreach net $frontier {
      foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq "scan_out\[$index\]"} { return [list port ""] }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set kind [[$inst getMaster] getName]
        if {[string match SDFH* $kind] && [[$iterm getMTerm] getName] eq "SI"} {
          return [list flop [[$inst findITerm QN] getNet]]
        }
        if {[regexp {^(BUF|INV|HB)} $kind]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal]} { lappend next [$output getNet] }
          }
        }
      }
    }
    set frontier $next
  }
  return [list none ""]
}

proc follow_chain {index} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set length 0
  for {set step 0} {$step < 100000 && $net ne "NULL"} {incr step} {
    lassign [next_on_chain $net $index] found net
    switch $found {
      port    { return $length }
      flop    { incr length }
      default { return -1 }
    }
  }
  return -1
}

set chained 0
set lengths {}
for {set index 0} {$index < 8} {incr index} {
  set length [follow_chain $index]
  if {$length < 0} {
    miss "scan chain $index does not reach scan_out\[$index\]"
  } else {
    lappend lengths $length
    incr chained $length
  }
}
if {[llength $lengths] == 8} {
  set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
  if {$spread > 2} {
    miss "scan chains differ by $spread flops: $lengths"
  } else {
    pass "8 scan chains of $lengths flops"
  }
}
if {$chained != $scan_flops} {
  miss "$chained flops on chains, $scan_flops scan flops placed"
} else {
  pass "every scan flop is on a chain"
}

# Every SE pin, of flops and clock gates, comes from scan_en, through
# buffers only.
proc reaches_port {net port} {
  for {set depth 0} {$depth < 20 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} { return 1 }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return 0 }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} { return 0 }
    set net [[$inst findITerm A] getNet]
  }
  return 0
}
set loose 0
set enables 0
set net_verdict {}
foreach inst [$block getInsts] {
  set kind [[$inst getMaster] getName]
  if {![regexp {^(SDFH|ICG)} $kind] || [string match spare_* [$inst getName]]} continue
  set net [[$inst findITerm SE] getNet]
  if {$net eq "NULL"} {
    incr loose
    continue
  }
  if {![dict exists $net_verdict $net]} {
    dict set net_verdict $net [reaches_port $net scan_en]
  }
  if {![dict get $net_verdict $net]} { incr loose }
  incr enables
}
if {$loose} {
  miss "$loose SE pins do not come from scan_en"
} else {
  pass "$enables SE pins on scan_en"
}

# =============================================================================
# Routing layers
# =============================================================================

# Signals stay on M1 to M7, in the flow's settings and in the pins.
set layers_set 0
set channel [open $settings_file]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^\s*set_routing_layers\s+(.*)$} $line -> arguments]} {
    set layers_set 1
    foreach {option range} $arguments {
      if {![regexp {^M(\d)-M(\d)$} $range -> low high] || $low < 1 || $high > 7} {
        miss "the flow routes $option on $range, outside M1 to M7"
      } else {
        pass "the flow routes $option on $range"
      }
    }
  }
}
close $channel
if {!$layers_set} {
  miss "the flow sets no routing layers"
}

# =============================================================================
# Verdict
# =============================================================================

if {$misses} {
  puts "check_floorplan: $misses misses"
  exit 1
}
puts "check_floorplan: passed"
