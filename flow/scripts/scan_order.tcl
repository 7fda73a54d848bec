# =============================================================================
# scan_order.tcl : scan chains restitched in clock tree order
# =============================================================================

# Sourced by the clock tree stage once the tree and the SRAM clock buffers are
# in place. Consecutive flops of a chain then share a leaf or sit on leaves
# close in the tree, so the shift paths meet hold without buffers.
set block       [ord::get_db_block]
set dbu         [$block getDbUnitsPerMicron]
set chain_count 8

# =============================================================================
# Helpers
# =============================================================================

proc scan_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_centre {bterm} {
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc is_repeater {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

proc load_count {net} {
  set count 0
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} { incr count }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr count }
  }
  return $count
}

# Scan loads of a net, seen through buffers: SI pins and scan_out ports. The
# buffers passed on the way are added to the named list.
proc scan_sinks {net repeaters_var} {
  upvar 1 $repeaters_var repeaters
  set sinks {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} { lappend sinks $bterm }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      if {[[$iterm getMTerm] getName] eq "SI"} { lappend sinks $iterm }
    } elseif {[is_repeater $inst]} {
      set output [output_net $inst]
      if {$output eq "NULL"} continue
      set found [scan_sinks $output repeaters]
      if {[llength $found]} {
        lappend repeaters $inst
        lappend sinks {*}$found
      }
    }
  }
  return $sinks
}

# Follows a chain from its scan_in port and returns its flops. Every net on
# the way must carry exactly one scan load, and the chain must end at its own
# scan_out port.
proc trace_chain {chain repeaters_var nets_var} {
  upvar 1 $repeaters_var repeaters $nets_var nets
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops {}
  set seen {}
  while {1} {
    if {$net eq "NULL"} {
      utl::error FLW 30 "scan order: chain $chain breaks after [llength $flops] flops"
    }
    lappend nets [$net getName]
    set sinks [scan_sinks $net repeaters]
    if {[llength $sinks] != 1} {
      utl::error FLW 31 "scan order: net [$net getName] of chain $chain has [llength $sinks] scan loads"
    }
    set sink [lindex $sinks 0]
    if {[string match *dbBTerm* $sink]} {
      if {[$sink getName] ne "scan_out\[$chain\]"} {
        utl::error FLW 32 "scan order: chain $chain ends at [$sink getName]"
      }
      return $flops
    }
    set flop [$sink getInst]
    if {[dict exists $seen $flop]} {
      utl::error FLW 33 "scan order: chain $chain passes [$flop getName] twice"
    }
    dict set seen $flop 1
    lappend flops $flop
    set net [[$flop findITerm QN] getNet]
  }
}

proc chain_figures {chain flops} {
  set block [ord::get_db_block]
  set point [port_centre [$block findBTerm "scan_in\[$chain\]"]]
  set length 0
  set changes 0
  set leaf ""
  foreach flop $flops {
    set next [scan_centre $flop]
    incr length [distance $point $next]
    set point $next
    set clock [[$flop findITerm CLK] getNet]
    if {$leaf ne "" && $clock ne $leaf} { incr changes }
    set leaf $clock
  }
  incr length [distance $point [port_centre [$block findBTerm "scan_out\[$chain\]"]]]
  return [list $changes $length]
}

# =============================================================================
# Present chains
# =============================================================================

set old_repeaters {}
set old_nets {}
set chain_flops {}
set length_before 0
set changes_before 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set flops [trace_chain $chain old_repeaters old_nets]
  lassign [chain_figures $chain $flops] changes length
  incr length_before $length
  incr changes_before $changes
  foreach flop $flops {
    if {[dict exists $chain_flops $flop]} {
      utl::error FLW 33 "scan order: [$flop getName] sits in two chains"
    }
    dict set chain_flops $flop $chain
  }
}

# =============================================================================
# Clock tree
# =============================================================================

# Each net of the tree keeps the flops clocked from it and the nets it feeds
# through clock buffers, inverters and gates (GCLK). Macro clock pins and the
# SRAM clock buffers carry no flop and drop out.
set tree_flops    {}
set tree_children {}
set tree_sum      {}
set tree_arrival  {}

proc tree_collect {net} {
  global tree_flops tree_children tree_sum tree_arrival
  set name [$net getName]
  if {[dict exists $tree_children $name]} return
  dict set tree_children $name {}
  set flops {}
  set children {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDFH* $master]} {
      if {$pin eq "CLK"} { lappend flops $inst }
    } elseif {[regexp {^(BUF|HB|INV)} $master] || ([string match ICG* $master] && $pin eq "CLK")} {
      set output [output_net $inst]
      if {$output ne "NULL"} { lappend children $output }
    }
  }
  set count [llength $flops]
  set sum_x 0
  set sum_y 0
  set sum_arrival 0.0
  foreach flop $flops {
    lassign [scan_centre $flop] x y
    incr sum_x $x
    incr sum_y $y
  }
  if {$count} {
    set arrival [get_property [get_pins "[[lindex $flops 0] getName]/CLK"] arrival_min_rise]
    dict set tree_arrival $name $arrival
    set sum_arrival [expr {$count * $arrival}]
  }
  set kept {}
  foreach child $children {
    tree_collect $child
    lassign [dict get $tree_sum [$child getName]] child_count child_x child_y child_arrival
    if {$child_count == 0} continue
    lappend kept $child
    incr count $child_count
    incr sum_x $child_x
    incr sum_y $child_y
    set sum_arrival [expr {$sum_arrival + $child_arrival}]
  }
  dict set tree_flops $name $flops
  dict set tree_children $name $kept
  dict set tree_sum $name [list $count $sum_x $sum_y $sum_arrival]
}

# Nearest-neighbour path through one leaf, from the flop nearest the cursor
proc leaf_order {flops} {
  global scan_order cursor
  set left {}
  foreach flop $flops { lappend left [list $flop [scan_centre $flop]] }
  while {[llength $left]} {
    set best 0
    set best_distance [distance $cursor [lindex $left 0 1]]
    for {set index 1} {$index < [llength $left]} {incr index} {
      set candidate [distance $cursor [lindex $left $index 1]]
      if {$candidate < $best_distance} {
        set best $index
        set best_distance $candidate
      }
    }
    lassign [lindex $left $best] flop cursor
    lappend scan_order $flop
    set left [lreplace $left $best $best]
  }
}

# Depth-first walk. A net's own flops count as one branch beside its child
# nets. The next branch is the nearest, at its centroid, among those whose
# mean early clock arrival is within the band of the latest one left. A
# chain then steps from a late branch to an earlier one and never the other
# way, which keeps hold at the branch changes (the register-file gates sit
# about 70 ps ahead of the free registers at FF).
set arrival_band 10.0

proc tree_order {name} {
  global tree_flops tree_children tree_sum tree_arrival cursor arrival_band
  set branches {}
  set flops [dict get $tree_flops $name]
  if {[llength $flops]} {
    set sum_x 0
    set sum_y 0
    foreach flop $flops {
      lassign [scan_centre $flop] x y
      incr sum_x $x
      incr sum_y $y
    }
    set count [llength $flops]
    lappend branches [list leaf [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]] \
      [dict get $tree_arrival $name]]
  }
  foreach child [dict get $tree_children $name] {
    lassign [dict get $tree_sum [$child getName]] count sum_x sum_y sum_arrival
    lappend branches [list [$child getName] \
      [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]] [expr {$sum_arrival / $count}]]
  }
  while {[llength $branches]} {
    set latest [tcl::mathfunc::max {*}[lmap branch $branches {lindex $branch 2}]]
    set best -1
    for {set index 0} {$index < [llength $branches]} {incr index} {
      lassign [lindex $branches $index] - centre arrival
      if {$arrival < $latest - $arrival_band} continue
      set candidate [distance $cursor $centre]
      if {$best < 0 || $candidate < $best_distance} {
        set best $index
        set best_distance $candidate
      }
    }
    set branch [lindex $branches $best 0]
    set branches [lreplace $branches $best $best]
    if {$branch eq "leaf"} {
      leaf_order $flops
    } else {
      tree_order $branch
    }
  }
}

set clock_root [[$block findBTerm clk] getNet]
tree_collect $clock_root

set scan_order {}
set cursor [port_centre [$block findBTerm "scan_in\[0\]"]]
tree_order [$clock_root getName]

# Both sets must match, since a scan flop off the tree or a tree flop off
# every chain would leave a chain short.
set tree_set {}
foreach flop $scan_order {
  if {![dict exists $chain_flops $flop]} {
    utl::error FLW 34 "scan order: [$flop getName] is on the clock tree but in no chain"
  }
  if {[dict exists $tree_set $flop]} {
    utl::error FLW 34 "scan order: [$flop getName] found twice on the clock tree"
  }
  dict set tree_set $flop 1
}
if {[llength $scan_order] != [dict size $chain_flops]} {
  utl::error FLW 34 "scan order: [expr {[dict size $chain_flops] - [llength $scan_order]}] chain flops are off the clock tree"
}
set total [llength $scan_order]

# =============================================================================
# Cut and port assignment
# =============================================================================

# The order is cut into equal pieces, which keep their direction. Each piece
# goes to the chain whose ports are nearest its ends, found over every
# assignment of pieces to chains by subset search.
set pieces {}
for {set piece 0} {$piece < $chain_count} {incr piece} {
  set first [expr {$piece * $total / $chain_count}]
  set last  [expr {($piece + 1) * $total / $chain_count - 1}]
  lappend pieces [lrange $scan_order $first $last]
}

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set input  [port_centre [$block findBTerm "scan_in\[$chain\]"]]
  set output [port_centre [$block findBTerm "scan_out\[$chain\]"]]
  for {set piece 0} {$piece < $chain_count} {incr piece} {
    set cost($chain,$piece) [expr {
      [distance $input [scan_centre [lindex $pieces $piece 0]]] +
      [distance [scan_centre [lindex $pieces $piece end]] $output]}]
  }
}

set full [expr {(1 << $chain_count) - 1}]
set best_cost(0) 0
set best_pick(0) {}
for {set mask 0} {$mask < $full} {incr mask} {
  if {![info exists best_cost($mask)]} continue
  set chain 0
  for {set bit $mask} {$bit} {set bit [expr {$bit & ($bit - 1)}]} { incr chain }
  for {set piece 0} {$piece < $chain_count} {incr piece} {
    if {$mask & (1 << $piece)} continue
    set next [expr {$mask | (1 << $piece)}]
    set candidate [expr {$best_cost($mask) + $cost($chain,$piece)}]
    if {![info exists best_cost($next)] || $candidate < $best_cost($next)} {
      set best_cost($next) $candidate
      set best_pick($next) [concat $best_pick($mask) $piece]
    }
  }
}
set assignment $best_pick($full)

# =============================================================================
# Stitching
# =============================================================================

# The head net is the scan_in port net, or the output of a buffer that drives
# nothing but the chain. The tail pin is the scan_out port, or the input of a
# buffer that drives nothing but that port. Both stay as found.
proc chain_head {chain} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  while {[load_count $net] == 1} {
    set load [lindex [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
    if {$load eq "" || ![is_repeater [$load getInst]]} break
    set output [output_net [$load getInst]]
    if {$output eq "NULL"} break
    set net $output
  }
  return $net
}

proc chain_tail {chain} {
  set block [ord::get_db_block]
  set sink [$block findBTerm "scan_out\[$chain\]"]
  while {1} {
    set net [$sink getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [load_count $net] != 1 || ![is_repeater [$driver getInst]]} break
    set sink [[$driver getInst] findITerm A]
  }
  return $sink
}

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set head($chain) [chain_head $chain]
  set tail($chain) [chain_tail $chain]
}

set link_count 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set previous $head($chain)
  foreach flop [lindex $pieces [lindex $assignment $chain]] {
    set scan_input [$flop findITerm SI]
    if {[$scan_input getNet] ne $previous} {
      if {[$scan_input getNet] ne "NULL"} { $scan_input disconnect }
      $scan_input connect $previous
    }
    set previous [[$flop findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_link_[$flop getId]"]
      [$flop findITerm QN] connect $previous
      incr link_count
    }
  }
  if {[$tail($chain) getNet] ne $previous} {
    $tail($chain) disconnect
    $tail($chain) connect $previous
  }
}

# =============================================================================
# Old chain leftovers
# =============================================================================

# Buffers of the old chains that now drive nothing are removed, upstream ones
# after those they fed. Nets of the old chains that keep no load are removed
# as well, though every QN net is normally taken again by the new chains.
set removed_buffers 0
set repeater_names [lsort -unique [lmap inst $old_repeaters {$inst getName}]]
set changed 1
while {$changed} {
  set changed 0
  foreach name $repeater_names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    set output [output_net $inst]
    if {$output ne "NULL" && [load_count $output] > 0} continue
    odb::dbInst_destroy $inst
    if {$output ne "NULL"} { odb::dbNet_destroy $output }
    incr removed_buffers
    set changed 1
  }
}

set removed_nets 0
foreach name [lsort -unique $old_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [load_count $net] > 0 || [llength [$net getBTerms]]} continue
  odb::dbNet_destroy $net
  incr removed_nets
}

# =============================================================================
# Check and summary
# =============================================================================

set new_repeaters {}
set new_nets {}
set checked {}
set length_after 0
set changes_after 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set flops [trace_chain $chain new_repeaters new_nets]
  foreach flop $flops {
    if {[dict exists $checked $flop]} {
      utl::error FLW 33 "scan order: [$flop getName] sits in two chains"
    }
    dict set checked $flop $chain
  }
  set size($chain) [llength $flops]
  lassign [chain_figures $chain $flops] changes length
  incr length_after $length
  incr changes_after $changes
  utl::report [format "scan order: chain %d  %5d flops  %4d leaf changes  %8.1f um" \
    $chain [llength $flops] $changes [expr {double($length) / $dbu}]]
}

if {[dict size $checked] != [dict size $chain_flops]} {
  utl::error FLW 34 "scan order: [expr {[dict size $chain_flops] - [dict size $checked]}] flops left out of every chain"
}
set sizes [lsort -integer [lmap chain [lsort -integer [array names size]] {set size($chain)}]]
if {[lindex $sizes end] - [lindex $sizes 0] > 1} {
  utl::error FLW 35 "scan order: chain lengths run from [lindex $sizes 0] to [lindex $sizes end]"
}

utl::report [format "scan order: %d flops on %d leaves, leaf changes %d before, %d after" \
  $total [llength [lsort -unique [lmap flop $scan_order {[$flop findITerm CLK] getNet}]]] \
  $changes_before $changes_after]
utl::report [format "scan order: chain wire %.0f um before, %.0f um after" \
  [expr {double($length_before) / $dbu}] [expr {double($length_after) / $dbu}]]
utl::report "scan order: $removed_buffers old chain buffers and $removed_nets nets removed, $link_count nets added"
