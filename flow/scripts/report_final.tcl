# =============================================================================
# report_final.tcl : routed timing groups, clock tree and pictures
# =============================================================================

# SS alone, from the routed parasitics. Sign-off times every mode and
# corner, so this report holds the groups that the plan watches.
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] corner.tcl]
read_db $pnr_dir/6_final.odb
file delete $pnr_dir/6_final.spef
read_routed_timing $pnr_dir/6_final.spef $project_dir/flow/sdc/vpe_tile.sdc
set timing_report $report_dir/timing_final.txt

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
puts $channel "vpe_tile routed timing at SS, flow mode, extracted parasitics\n"
close $channel

report_worst_slack -max -digits 1 >> $timing_report
report_worst_slack -min -digits 1 >> $timing_report
report_tns -digits 1              >> $timing_report
report_clock_skew -setup -digits 1 >> $timing_report
report_clock_skew -hold -digits 1  >> $timing_report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing_report
report_design_area >> $timing_report

# =============================================================================
# Critical groups
# =============================================================================

report_group "worst paths" -group_path_count 5
report_group "lanes, E3 align into the E4 registers" -to [get_cells u_lane*.e4_*]
report_group "barrier release into issue" -from [get_ports barrier_release]
report_group "bank select into the bank enables" -to [get_cells *u_bank*.enable_q*]
report_group "bank input registers" -to [get_cells *u_bank*]
report_group "macro output through the crossbar in X" -from [get_cells *u_macro]
report_group "ring tap from row_in_ and col_in_" -from [get_ports {row_in_* col_in_*}]

set channel [open $timing_report a]
puts $channel "\n=== worst hold paths at SS\n"
close $channel
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 \
  -fields {fanout capacitance slew} -digits 1 >> $timing_report

# =============================================================================
# Pictures
# =============================================================================

if {[ord::openroad_gui_compiled] && [gui::enabled]} {
  set die [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] xMax]]
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  save_image -area [list 0 0 $die $die] -width 1000 $report_dir/routed.png

  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Nets/Clock" visible true
  gui::set_display_controls "Layers/M4" visible true
  gui::set_display_controls "Layers/M5" visible true
  gui::set_display_controls "Layers/M6" visible true
  gui::set_display_controls "Layers/M7" visible true
  save_image -area [list 0 0 $die $die] -width 1000 $report_dir/clock_tree.png
}
