# =============================================================================
# patch.tcl : bank-select gates wired into the routed database
# =============================================================================

source [file join [file dirname [info script]] common.tcl]
read_corner_liberty SS
read_db $::env(ECO_INPUT)
eco_settings
source $::env(ECO_PLAN)

set db      [ord::get_db]
set block   [ord::get_db_block]
set changes $report_dir/[file rootname [file tail $::env(ECO_OUTPUT)]].txt
file delete $changes

set signatures_before [net_signatures]
set masters_before    [cell_masters]
global_route -start_incremental

# =============================================================================
# Places
# =============================================================================

proc centre {insts} {
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $insts {
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  return [list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]]
}

proc distance {from to} {
  lassign $from x1 y1
  lassign $to x2 y2
  return [ord::dbu_to_microns [expr {int(abs($x1 - $x2) + abs($y1 - $y2))}]]
}

# A net is as near as its nearest pin.
proc net_distance {net place} {
  set best 1e9
  foreach iterm [$net getITerms] {
    set best [expr {min($best, [distance [centre [list [$iterm getInst]]] $place])}]
  }
  return $best
}

# =============================================================================
# Gates
# =============================================================================

# The nearest free spare of either port's set is taken when it lies within
# reach of the loads, and a new gate is placed among them otherwise. A taken
# spare loses its tie and its dont_touch.
set spare_reach [expr {double($::env(ECO_SPARE_REACH))}]
set new_count 0

proc nearest_spare {kind place} {
  global block
  set best ""
  set best_distance 1e9
  foreach inst [$block getInsts] {
    if {![string match "spare_*_${kind}_*" [$inst getName]]} continue
    if {[[$inst findITerm Y] getNet] ne "NULL"} continue
    set length [distance [centre [list $inst]] $place]
    if {$length < $best_distance} {
      set best $inst
      set best_distance $length
    }
  }
  return [list $best $best_distance]
}

proc take_spare {inst length} {
  global changes
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { $iterm disconnect }
  }
  set channel [open $changes a]
  puts $channel [format "spare %s %s %.1f" [$inst getName] [[$inst getMaster] getName] $length]
  close $channel
  return $inst
}

proc new_gate {master place} {
  global block db changes new_count
  set inst [odb::dbInst_create $block [$db findMaster $master] eco_bank_[incr new_count]]
  lassign $place x y
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  set channel [open $changes a]
  puts $channel "added [$inst getName] $master"
  close $channel
  return $inst
}

# =============================================================================
# Patch gates
# =============================================================================

proc earlier {rank best} {
  lassign $rank register length
  lassign $best best_register best_length
  return [expr {$register < $best_register || ($register == $best_register && $length < $best_length)}]
}

# The plan escapes brackets as the database names escaped identifiers, but
# a port's bus bit (scan_out[2]) is stored bare.
proc find_net {name} {
  global block
  set net [$block findNet $name]
  if {$net eq "NULL"} { set net [$block findNet [string map {\\ {}} $name]] }
  return $net
}

proc patch_net {reference} {
  global outputs copy_outputs
  if {[regexp {^gate:(\d+)$} $reference -> index]} { return [lindex $outputs $index] }
  if {[regexp {^copy:(\d+)$} $reference -> index]} { return [lindex $copy_outputs $index] }
  return [find_net $reference]
}

# Each gate adds a source register's partner to one of the register's nets
# and drives the loads that the plan moves. The partner enters in the
# polarity of its Q, so an inverted partner takes a spare inverter in front
# of a spare XOR, or else a new XNOR.
foreach entry $patch_partners {
  lassign $entry source partners
  dict set partner_nets $source $partners
}

set outputs {}
set index 0
foreach gate $patch_gates {
  lassign $gate source_name source moved
  set source_net [patch_net $source_name]
  set loads {}
  foreach load $moved { lappend loads [$block findInst [lindex $load 0]] }
  if {![llength $loads]} { set loads [list [[$source_net getFirstOutput] getInst]] }
  set place [centre $loads]

  # The partner comes from its register's own output where it can, since
  # a buffered branch of it may run far and late, and else from the
  # nearest branch.
  set best_true ""
  set best_inverted ""
  foreach partner [dict get $partner_nets $source] {
    lassign $partner partner_name polarity
    set candidate [find_net $partner_name]
    set driver [$candidate getFirstOutput]
    set from_register [expr {$driver ne "NULL" && [[[$driver getInst] getMaster] isSequential]}]
    set rank [list [expr {!$from_register}] [net_distance $candidate $place]]
    set slot [expr {$polarity ? "best_true" : "best_inverted"}]
    if {[set $slot] eq "" || [earlier $rank [lindex [set $slot] 1]]} {
      set $slot [list $candidate $rank]
    }
  }

  # A partner in the polarity of its Q takes a spare XOR within reach, or a
  # new one. An inverted partner takes a new XNOR, because a spare inverter
  # in front of a spare XOR costs a gate delay on a path that has little to
  # spare.
  set output [odb::dbNet_create $block eco_bank_net_$index]
  if {$best_true ne ""} {
    set partner [lindex $best_true 0]
    lassign [nearest_spare xor2x2 $place] spare spare_distance
    if {$spare ne "" && $spare_distance <= $spare_reach} {
      set cell [take_spare $spare $spare_distance]
    } else {
      set cell [new_gate XOR2x2_ASAP7_75t_L $place]
    }
  } else {
    set partner [lindex $best_inverted 0]
    set cell [new_gate XNOR2x2_ASAP7_75t_L $place]
  }
  [$cell findITerm B] connect $partner
  set text "[$partner getName][expr {$best_true eq "" ? ", inverted" : ""}]"
  foreach load $moved {
    lassign $load inst_name pin
    set iterm [[$block findInst $inst_name] findITerm $pin]
    $iterm disconnect
    $iterm connect $output
  }
  [$cell findITerm A] connect $source_net
  [$cell findITerm Y] connect $output
  lappend outputs $output
  utl::report [format "eco: gate %d %s, %s ^ %s, %d loads" $index [$cell getName] \
    [$source_net getName] $text [llength $moved]]
  incr index
}

# =============================================================================
# Copied cones
# =============================================================================

# Copied cells restore the old logic for loads that must keep the old bit,
# or bring in the patched netlist's cone for an endpoint that no choice of
# leaves mends. Each is placed among the pins it drives, or else among its
# inputs' drivers.
set copy_outputs {}
set candidates {}
if {[llength $patch_copies]} {
  foreach drive $patch_drives {
    lassign $drive inst_name pin reference
    dict lappend driven $reference [$block findInst $inst_name]
  }
  set index 0
  foreach copy $patch_copies {
    lassign $copy master inputs output_pin
    if {[dict exists $driven copy:$index]} {
      set place [centre [dict get $driven copy:$index]]
    } else {
      set sources [lmap input $inputs {
        set driver [[patch_net [lindex $input 1]] getFirstOutput]
        expr {$driver eq "NULL" ? [continue] : [$driver getInst]}
      }]
      set place [centre [expr {[llength $sources] ? $sources : [concat {*}[dict values $driven]]}]]
    }
    set cell [new_gate $master $place]
      foreach input $inputs {
      lassign $input pin reference
      [$cell findITerm $pin] connect [patch_net $reference]
    }
    set output [odb::dbNet_create $block eco_copy_net_$index]
    [$cell findITerm $output_pin] connect $output
    lappend copy_outputs $output
    incr index
  }
  foreach drive $patch_drives {
    lassign $drive inst_name pin reference
    set iterm [[$block findInst $inst_name] findITerm $pin]
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver ne "NULL"} { lappend candidates [$driver getInst] }
    $iterm disconnect
    $iterm connect [patch_net $reference]
  }
  utl::report "eco: [llength $patch_copies] copied cells drive [llength $patch_drives] pins"
}

# =============================================================================
# Dead gates
# =============================================================================

# A gate whose every output lost its loads is removed, and so on up its
# inputs. Spares, registers and kept cells stay.
foreach gate $patch_gates {
  set driver [[find_net [lindex $gate 0]] getFirstOutput]
  if {$driver ne "NULL"} { lappend candidates [$driver getInst] }
}
set removed 0
set candidates [lmap inst $candidates { $inst getName }]
while {[llength $candidates]} {
  set inst [$block findInst [lindex $candidates 0]]
  set candidates [lrange $candidates 1 end]
  if {$inst eq "NULL" || [$inst isDoNotTouch] || [string match spare_* [$inst getName]]} continue
  if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
  set used 0
  set inputs {}
  set outputs_of {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[$iterm isOutputSignal]} {
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} { set used 1 }
      lappend outputs_of $net
    } elseif {[$iterm isInputSignal]} {
      lappend inputs $net
    }
  }
  if {$used} continue
  set channel [open $changes a]
  puts $channel "removed [$inst getName] [[$inst getMaster] getName]"
  close $channel
  foreach net $inputs {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} { lappend candidates [[$driver getInst] getName] }
  }
  odb::dbInst_destroy $inst
  foreach net $outputs_of { odb::dbNet_destroy $net }
  incr removed
}
utl::report "eco: $removed dead gates removed"

# =============================================================================
# Place and route
# =============================================================================

legalize_changed $masters_before
route_changed $signatures_before $changes
write_db $::env(ECO_OUTPUT)
write_verilog [file rootname $::env(ECO_OUTPUT)].v
