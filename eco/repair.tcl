# =============================================================================
# repair.tcl : slew, setup or hold on the changed paths
# =============================================================================

source [file join [file dirname [info script]] common.tcl]
set step   $::env(ECO_STEP)
set corner $::env(ECO_CORNER)
read_corner_liberty $corner
read_db $::env(ECO_INPUT)
if {![file exists $::env(ECO_SPEF)]} {
  utl::error FLW 32 "eco: $::env(ECO_SPEF) is missing; eco/extract.tcl writes it"
}
read_routed_timing $::env(ECO_SPEF) $project_dir/flow/sdc/vpe_tile.sdc
eco_settings

set db      [ord::get_db]
set block   [ord::get_db_block]
set changes $report_dir/[file rootname [file tail $::env(ECO_OUTPUT)]].txt
file delete $changes

# =============================================================================
# Changed paths
# =============================================================================

# The changed paths run through a driver of a net that the patch rerouted.
set drivers {}
set changed_nets {}
foreach file $::env(ECO_CHANGES) {
  set channel [open $file]
  foreach line [split [read $channel] "\n"] {
    if {[lindex $line 0] ne "rerouted"} continue
    set net [$block findNet [lindex $line 1]]
    if {$net eq "NULL"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {[[$inst getMaster] getType] in {CORE_TIEHIGH CORE_TIELOW}} continue
    lappend changed_nets $net
    lappend drivers [get_pins "[$inst getName]/[[$driver getMTerm] getName]"]
  }
  close $channel
}
utl::report "eco: changed paths through [llength $drivers] drivers"

set signatures_before [net_signatures]
set masters_before    [cell_masters]
global_route -start_incremental
set fixes 0
set slew_count 0

# =============================================================================
# Slew
# =============================================================================

# A patch gate far from its partner's register loads that register's net
# with a long branch. Where a load pin of a changed net passes the margin,
# a buffer beside the driver takes the branches to the patch's own cells.
set slew_margin 290.0
set patch_cells {eco_bank_* spare_*}
if {$step eq "slew"} {
  foreach net $changed_nets {
    set worst 0.0
    set branch {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      set worst [expr {max($worst, $slew)}]
      foreach pattern $patch_cells {
        if {[string match $pattern [$inst getName]]} { lappend branch $pin }
      }
    }
    if {$worst <= $slew_margin || ![llength $branch]} continue
    set driver [[$net getFirstOutput] getInst]
    lassign [$driver getLocation] x y
    set name eco_slew_[incr slew_count]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins $branch \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name $name -net_name ${name}_net
    set channel [open $changes a]
    puts $channel "added $name BUFx4_ASAP7_75t_R"
    close $channel
    incr fixes
    utl::report [format "eco: slew %.1f ps on %s, %s takes %d patch pins" $worst [$net getName] $name \
      [llength $branch]]
  }
}

# =============================================================================
# Setup
# =============================================================================

# Cells on a changed path under the margin become LVT, and drive 1 becomes
# drive 2 where the library has it, as in the flow's own ECO. One changed
# net may feed a whole bank's data inputs, so many endpoints can fail by a
# few picoseconds. A miss of more than 100 ps means the patch itself is
# wrong (a gate after a late mux, say), and sizing on a routed database
# would only hide that, so the session stops instead.
set setup_margin 5.0
set worst_limit  -100.0
if {$step eq "setup"} {
  set failing [find_timing_paths -path_delay max -through $drivers -group_path_count 2000 \
                 -endpoint_path_count 1 -slack_max $setup_margin]
  if {[llength $failing] && [get_property [lindex $failing 0] slack] < $worst_limit} {
    utl::error FLW 31 [format "eco: %d changed paths under %.0f ps at SS, the worst %.1f ps at %s" \
      [llength $failing] $setup_margin [get_property [lindex $failing 0] slack] \
      [get_full_name [get_property [lindex $failing 0] endpoint]]]
  }
  utl::report [format "eco: %d changed paths under %.0f ps at SS" [llength $failing] $setup_margin]
  foreach path_end $failing {
    set swapped 0
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output" || [llength [get_ports -quiet [get_full_name $pin]]]} continue
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      set kind [[$inst getMaster] getName]
      if {[[$inst getMaster] isSequential]} continue
      regexp {^(.*)_[LR]$} $kind -> base
      set faster [$db findMaster [regsub {x1_ASAP7_75t$} $base x2_ASAP7_75t]_L]
      if {$faster eq "NULL"} { set faster [$db findMaster ${base}_L] }
      if {$faster eq "NULL" || [$faster getName] eq $kind} continue
      $inst swapMaster $faster
      set channel [open $changes a]
      puts $channel "resized [$inst getName] $kind [$faster getName]"
      close $channel
      incr swapped
      incr fixes
    }
    if {$swapped} {
      utl::report [format "eco: setup %.1f ps at %s, %d cells faster" [get_property $path_end slack] \
        [get_full_name [get_property $path_end endpoint]] $swapped]
    }
  }
}

# =============================================================================
# Hold
# =============================================================================

# An endpoint of a changed path under the margin gets delay buffers on its
# data pin, about 9 ps each at FF.
set hold_margin  5.0
set buffer_delay 9.0
if {$step eq "hold"} {
  foreach path_end [find_timing_paths -path_delay min -through $drivers -group_path_count 1000 \
                      -endpoint_path_count 1 -slack_max $hold_margin] {
    set pin [get_property $path_end endpoint]
    set slack [get_property $path_end slack]
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    lassign [$inst getLocation] x y
    set count [expr {int(ceil(($hold_margin - $slack) / $buffer_delay))}]
    for {set index 0} {$index < $count} {incr index} {
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name eco_hold -net_name eco_hold_net
      incr fixes
    }
    utl::report [format "eco: hold %.1f ps at %s, %d buffers" $slack [get_full_name $pin] $count]
  }
  foreach inst [$block getInsts] {
    if {[string match eco_hold* [$inst getName]] && ![dict exists $masters_before [$inst getName]]} {
      set channel [open $changes a]
      puts $channel "added [$inst getName] [[$inst getMaster] getName]"
      close $channel
    }
  }
}

# =============================================================================
# Place and route
# =============================================================================

utl::report "eco: $fixes fixes at $corner"
if {$fixes} {
  legalize_changed $masters_before
  route_changed $signatures_before $changes
} else {
  close [open $changes a]
}
write_db $::env(ECO_OUTPUT)
