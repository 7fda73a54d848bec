# =============================================================================
# detail_route.tcl : detailed route on M1 to M7
# =============================================================================

set ::flow_corners {slow fast}
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
load_design 5_grt.odb
set_propagated_clock [all_clocks]

# =============================================================================
# Detailed route
# =============================================================================

# The routing layers come from the settings (signals M2 to M7), since M8
# and M9 carry only the supply.
detailed_route \
  -output_drc $report_dir/drc_route.rpt \
  -droute_end_iter 64 \
  -verbose 1

# The kit has no antenna rules, so this check stands for completeness.
check_antennas -report_file $report_dir/antenna_route.txt

save_design 5_route.odb
