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
# Worst slack by path group
# =============================================================================

# One line a group, worst first within the table's order, so that a grade's
# gap can be read by stage. A group that matches no path fails the stage.
set bank_select_ends [get_pins -hierarchical {*u_bank*enable_q*/D *u_store.lsu_bank_m*/D *u_store.dma_bank_m*/D}]
set macros [get_cells -hierarchical *u_macro]
set path_groups [list \
  "E3 align into E4"           [list -to [get_cells u_lane*.e4_*]] \
  "E4 add, round and write"    [list -from [get_cells u_lane*.e4_*]] \
  "A, bank select"             [list -to $bank_select_ends] \
  "A, bank input registers"    [list -to [get_cells -hierarchical *u_bank*]] \
  "M, SRAM inputs"             [list -to $macros] \
  "X, SRAM read to load/store" [list -from $macros -to [get_cells u_mem_pipe.result_data*]] \
  "X, SRAM read to DMA"        [list -from $macros -to [get_cells u_memory.u_net.*]] \
  "barrier release"            [list -from [get_ports barrier_release]] \
  "ports, inputs"              [list -from [all_inputs -no_clocks]] \
  "ports, outputs"             [list -to [all_outputs]] \
  "all"                        {}]

# Clock gate enables by group, where the design has them beyond the register
# file's
set gate_groups [list \
  "gates, bank macros"         *u_macro_gate*/ENA \
  "gates, bank row and data"   *u_data_gate*/ENA \
  "gates, ring receive"        *u_recv.g_entry*/ENA \
  "gates, ring send"           *u_send.g_entry*/ENA \
  "gates, DMA descriptors"     *u_dma.g_slot*/ENA \
  "gates, network queues"      *_queue.g_entry*/ENA \
  "gates, configuration"       *u_config.u_gate*/ENA \
  "gates, register file"       *u_regfile.g_entry*/ENA]
if {[llength [get_pins -quiet -hierarchical *u_macro_gate*/ENA]]} {
  foreach {title pattern} $gate_groups {
    lappend path_groups $title [list -to [get_pins -hierarchical $pattern]]
  }
}

set channel [open $report_dir/path_groups_place.txt w]
puts $channel [format "%-28s %10s %10s  %s" group "slack ps" "paths < 0" "worst endpoint"]
foreach {title arguments} $path_groups {
  set worst [find_timing_paths -path_delay max {*}$arguments]
  if {![llength $worst]} {
    error "report_place: group $title matches no path"
  }
  set slack    [get_property [lindex $worst 0] slack]
  set endpoint [get_full_name [get_property [lindex $worst 0] endpoint]]
  set failing  [llength [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
                           -slack_max 0 {*}$arguments]]
  puts $channel [format "%-28s %10.1f %10d  %s" $title $slack $failing $endpoint]
}
close $channel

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
