# =============================================================================
# hold_ss.tcl : endpoints short of hold at SS on the routed database
# =============================================================================

# The routed ECO (flow/scripts/eco_fast.tcl, eco.tcl) mends hold at FF. The
# low-power tile's ring receive entries sit behind their gates, and build 3
# came out of it with one input path 0.67 ps short of hold at SS
# (row_in_data[32] to a row ring receive entry, build/signoff/lp3_full).
# This session extracts the ECO's database at SS and lists each endpoint
# under the margin with its hold and setup slack in ps, for the port stage
# (lowpower/eco_ports.tcl). It changes nothing.

set pnr_dir     [file normalize $::env(PNR_DIR)]
set report_dir  $pnr_dir/reports
file mkdir $report_dir
set project_dir [file normalize [file join [file dirname [info script]] ..]]
source $project_dir/flow/scripts/corner.tcl

set_thread_count $::env(FLOW_THREADS)
read_corner_liberty SS
read_db $pnr_dir/5_eco.odb
file delete $pnr_dir/5_eco_ss.spef
read_routed_timing $pnr_dir/5_eco_ss.spef $project_dir/flow/sdc/vpe_tile.sdc

set hold_margin 3.0
# The hold paths are read first: a setup query in between times the design
# again and leaves them dangling.
set ends {}
foreach path_end [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
                    -slack_max $hold_margin] {
  lappend ends [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack]
}
set channel [open $report_dir/hold_ss_5_eco.txt w]
foreach {pin slack} $ends {
  puts $channel [format "hold %s %.2f %.2f" $pin $slack [get_property [get_pins $pin] slack_max]]
}
close $channel
puts "hold_ss: [expr {[llength $ends] / 2}] endpoints under $hold_margin ps at SS"
