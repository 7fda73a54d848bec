# =============================================================================
# ports_list.tcl : hold and slew misses left by the routed ECO
# =============================================================================

# The second ECO round delays the late gated branches after its hold list
# was taken, and inserts the scan output buffers at their pins after its
# slew list, so it can leave a hold path short at FF and a long wire to a
# scan output over the slew limit. This session extracts the ECO's database
# at FF and lists, for the port stage, each hold endpoint under the margin
# with its slack in ps, and each net whose slew comes within a tenth of the
# limit, since SS runs a few percent slower than FF on those wires.
set pnr_dir     [file normalize $::env(PNR_DIR)]
set report_dir  $pnr_dir/reports
file mkdir $report_dir
set project_dir [file normalize [file join [file dirname [info script]] .. ..]]
source $project_dir/flow/scripts/corner.tcl

set_thread_count $::env(FLOW_THREADS)
read_corner_liberty FF
read_db $pnr_dir/5_eco.odb
file delete $pnr_dir/5_eco_ff.spef
read_routed_timing $pnr_dir/5_eco_ff.spef $project_dir/flow/sdc/vpe_tile.sdc

set hold_margin 3.0
set lines {}
foreach path_end [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
                    -slack_max $hold_margin] {
  lappend lines [format "hold %s %.2f" [get_full_name [get_property $path_end endpoint]] \
                   [get_property $path_end slack]]
}

set_max_transition 288 [current_design]
with_output_to_variable slew_text { report_check_types -max_slew -violators }
set slew_nets {}
foreach line [split $slew_text "\n"] {
  if {[regexp {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+\s+\(VIOLATED\)} $line -> pin_name]} {
    set pin [get_pins -quiet $pin_name]
    if {[llength $pin]} {
      set net [[sta::sta_to_db_pin $pin] getNet]
    } else {
      set net [[[ord::get_db_block] findBTerm $pin_name] getNet]
    }
    dict set slew_nets [$net getName] 1
  }
}
foreach net [dict keys $slew_nets] { lappend lines "slew $net" }

set channel [open $report_dir/ports_list_5_eco.txt w]
puts $channel [join $lines "\n"]
close $channel
puts "ports_list: [llength $lines] hold endpoints under $hold_margin ps and nets near the slew limit at FF"
