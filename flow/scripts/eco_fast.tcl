# =============================================================================
# eco_fast.tcl : hold and SRAM clock lead of the routed tile at FF
# =============================================================================

# Extracts the routed database once, for both ECO sessions, and lists at FF
# every hold endpoint under the margin, every net over the slew limit and
# each bank's SRAM clock tap. ECO_INPUT names the database.
set pnr_dir    [file normalize $::env(PNR_DIR)]
set report_dir $pnr_dir/reports
set project_dir [file normalize [file join [file dirname [info script]] .. ..]]
source [file join [file dirname [info script]] corner.tcl]

set eco_input [file rootname $::env(ECO_INPUT)]

# A speed grade's ECO settings may judge the lead as the clock report does.
if {[info exists ::env(FLOW_ECO_SETTINGS)] && $::env(FLOW_ECO_SETTINGS) ne ""} {
  source $project_dir/$::env(FLOW_ECO_SETTINGS)
}

set_thread_count $::env(FLOW_THREADS)
read_corner_liberty FF
read_db $pnr_dir/$eco_input.odb
read_routed_timing $pnr_dir/$eco_input.spef $project_dir/flow/sdc/vpe_tile.sdc

set block [ord::get_db_block]
set hold_margin      5.0
set lead_min         30.0
set buffer_allowance 8.0
set wire_allowance   4.0

set channel [open $report_dir/eco_fast_$eco_input.txt w]

# =============================================================================
# Hold
# =============================================================================

foreach path_end [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
                    -slack_max $hold_margin] {
  set pin [get_full_name [get_property $path_end endpoint]]
  puts $channel [format "hold %s %.2f" $pin [get_property $path_end slack]]
}

# =============================================================================
# Slew
# =============================================================================

with_output_to_variable slew_text { report_check_types -max_slew -violators }
foreach line [split $slew_text "\n"] {
  if {[regexp {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+\s+\(VIOLATED\)} $line -> pin_name]} {
    puts $channel "slew [[[sta::sta_to_db_pin [get_pins $pin_name]] getNet] getName]"
  }
}

# =============================================================================
# SRAM clock lead
# =============================================================================

proc mean {values} {
  return [expr {[::tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# The tile judges the lead on early arrivals, below the clock report's late
# ones. A speed grade may judge it on late arrivals, as the clock report
# does (flow_lead_late), where moving a tap up the tree costs more than the
# difference: each move routes the tree net it joins again.
set lead_side [expr {[info exists ::flow_lead_late] && $::flow_lead_late ? "max" : "min"}]
proc arrival {pin} {
  return [get_property $pin arrival_${::lead_side}_rise]
}

# The bank's macros by name, since delay buffers may stand between the
# bank's SRAM clock buffer and its macros.
proc bank_macro_pins {block prefix} {
  return [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] isBlock] && [string match "$prefix.*" [$inst getName]] ? "[$inst getName]/clk" : [continue]}
  }]
}

# A bank short of the lead moves its SRAM clock buffer up the tree to the
# first tap whose own arrival leaves room for the lead, the buffer and its
# new wire.
for {set bank 0} {$bank < 8} {incr bank} {
  set prefix u_memory.u_store.u_bank$bank
  set buffer [$block findInst ${prefix}_sram_clock_buffer]
  set registers [lmap inst [$block getInsts] {
    expr {[string match "$prefix.*_q*" [$inst getName]] ? [get_pins "[$inst getName]/CLK"] : [continue]}
  }]
  set macros [bank_macro_pins $block $prefix]
  set register_arrival [mean [lmap pin $registers {arrival $pin}]]
  set lead [expr {$register_arrival - [mean [lmap pin $macros {arrival [get_pins $pin]}]]}]
  puts $channel [format "lead %d %.2f" $bank $lead]
  if {$lead >= $lead_min} continue

  set tap [[$buffer findITerm A] getNet]
  while {1} {
    set driver [$tap getFirstOutput]
    if {$driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} {
      utl::error FLW 21 "eco_fast: bank $bank finds no tree level with room for a $lead_min ps lead"
    }
    set tap [[[$driver getInst] findITerm A] getNet]
    # The walk ends at the clock port, whose net no cell drives.
    set tap_driver [get_pins -quiet -of_objects [get_nets [$tap getName]] -filter "direction == output"]
    if {![llength $tap_driver]} {
      utl::error FLW 21 "eco_fast: bank $bank finds no tree level with room for a $lead_min ps lead"
    }
    set room [expr {$register_arrival - [arrival $tap_driver]}]
    if {$room >= $lead_min + $buffer_allowance + $wire_allowance} break
  }
  puts $channel "tap $bank [$tap getName]"
}
close $channel
puts "eco_fast: [exec grep -c ^hold $report_dir/eco_fast_$eco_input.txt] hold endpoints under $hold_margin ps"
