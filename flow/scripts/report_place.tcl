# =============================================================================
# report_place.tcl : placed timing, congestion and pictures
# =============================================================================

source [file join [file dirname [info script]] setup.tcl]
load_design 3_place.odb

estimate_parasitics -placement
set timing_report $report_dir/timing_place.txt

proc report_group {title args} {
  global timing_report
  set channel [open $timing_report a]
  puts $channel "\n=== $title\n"
  close $channel
  report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 \
    -fields {fanout capacitance slew} -digits 1 {*}$args >> $timing_report
}

# =============================================================================
# Summary
# =============================================================================

set channel [open $timing_report w]
puts $channel "vpe_tile placed timing, SS, flow mode, estimated parasitics\n"
close $channel

report_tns -digits 1                >> $timing_report
report_wns -digits 1                >> $timing_report
report_worst_slack -max -digits 1   >> $timing_report
report_worst_slack -min -digits 1   >> $timing_report
report_check_types -max_slew -max_capacitance -violators >> $timing_report
report_design_area                  >> $timing_report

# =============================================================================
# Critical groups
# =============================================================================

report_group "worst paths" -group_path_count 10
report_group "lanes, E3 align into the E4 registers" -to [get_cells u_lane*.e4_*]
report_group "lanes, E4 add and round from the E4 registers" -from [get_cells u_lane*.e4_*]
report_group "barrier release into issue" -from [get_ports barrier_release]
report_group "bank select in A" -to [get_cells *u_bank*]
report_group "macro output through the crossbar in X" -from [get_cells *u_macro]
report_group "ring tap from row_in_ and col_in_" -from [get_ports {row_in_* col_in_*}]
report_group "ports, inputs" -from [all_inputs -no_clocks]
report_group "ports, outputs" -to [all_outputs]

# =============================================================================
# Congestion
# =============================================================================

# The clock is not built yet, and its one net of some ten thousand pins held
# the router for over half an hour, so it is left out.
utl::teeFileBegin $report_dir/global_route_place.txt
global_route -allow_congestion -skip_large_fanout_nets 1000 -verbose \
  -congestion_report_file $report_dir/congestion_place.rpt
utl::teeFileEnd

# =============================================================================
# Pictures
# =============================================================================

if {[ord::openroad_gui_compiled] && [gui::enabled]} {
  set die [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] xMax]]
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  save_image -area [list 0 0 $die $die] -width 1000 $report_dir/placement.png

  gui::set_display_controls "Heat Maps/Routing Congestion" visible true
  gui::set_heatmap Routing rebuild
  gui::set_heatmap Routing ShowLegend 1
  save_image -area [list 0 0 $die $die] -width 1000 $report_dir/congestion.png
}
