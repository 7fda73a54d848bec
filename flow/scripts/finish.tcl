# =============================================================================
# finish.tcl : fill, final database, DEF and netlist
# =============================================================================

set ::flow_corners {slow fast}
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
load_design 5_ports.odb
set_propagated_clock [all_clocks]

# =============================================================================
# Fill
# =============================================================================

# Plain fillers only, because decap cells placed after routing can break the
# spacing to wires that already run over them. Each gap takes the fillers of
# its neighbours' threshold flavour, SLVT too where a speed grade uses it.
set fillers {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
if {[info exists ::flow_setup_slvt] && $::flow_setup_slvt} {
  lappend fillers FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
}
filler_placement $fillers
global_connect
check_placement -verbose

# =============================================================================
# Views
# =============================================================================

save_design 6_final.odb
write_def $pnr_dir/6_final.def
write_verilog $pnr_dir/6_final.v
write_verilog -include_pwr_gnd $pnr_dir/6_final_pg.v
