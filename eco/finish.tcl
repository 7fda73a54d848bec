# =============================================================================
# finish.tcl : fill and views of the changed database
# =============================================================================

source [file join [file dirname [info script]] common.tcl]
read_corner_liberty SS
read_db $::env(ECO_INPUT)
eco_settings

# =============================================================================
# Fill
# =============================================================================

# The flow's fillers, so that each gap takes its neighbours' threshold
# flavour. Gaps left by the change are the only empty sites.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
global_connect
check_placement -verbose

# =============================================================================
# Views
# =============================================================================

set block [ord::get_db_block]
set property [odb::dbStringProperty_find $block flow_stage]
if {$property ne "NULL"} { $property setValue final }
write_db $eco_dir/6_final.odb
write_def $eco_dir/6_final.def
write_verilog $eco_dir/6_final.v
write_verilog -include_pwr_gnd $eco_dir/6_final_pg.v
