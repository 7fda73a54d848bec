# =============================================================================
# global_route.tcl : global route and repair on routed parasitics
# =============================================================================

set ::flow_corners {slow fast}
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
load_design 4_cts.odb
set_propagated_clock [all_clocks]

# =============================================================================
# Global route
# =============================================================================

utl::teeFileBegin $report_dir/global_route.txt
global_route -congestion_iterations 50 -verbose \
  -congestion_report_file $report_dir/congestion_grt.rpt
utl::teeFileEnd

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# =============================================================================
# Repair on global-route parasitics
# =============================================================================

# Changed nets are routed again incrementally, so the guides stay whole.
global_route -start_incremental

repair_design
repair_setup -repair_tns 100 -setup_margin 5

# Setup repair removes buffers, and a merged net of 56 loads then broke the
# slew limit in the first run, so the nets are repaired again before hold.
repair_design
repair_timing -hold -hold_margin 8 -max_buffer_percent 20
detailed_placement
check_placement -verbose

global_route -end_incremental -congestion_report_file $report_dir/congestion_grt_repair.rpt
global_connect

# =============================================================================
# Report
# =============================================================================

estimate_parasitics -global_routing
report_clock_skew
report_tns -digits 1
report_wns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

save_design 5_grt.odb
