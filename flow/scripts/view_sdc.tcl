# =============================================================================
# view_sdc.tcl : constraints of one mode for hand-off
# =============================================================================

# The mode's SDC sets the port budgets from the extracted mean clock arrival,
# so the written file holds them as numbers, with the driving cells that
# sign-off uses. VIEW_MODE is func or shift.
set mode        $::env(VIEW_MODE)
set pnr_dir     [file normalize $::env(PNR_DIR)]
set view_dir    [file normalize $::env(VIEW_DIR)]
set project_dir [file normalize [file join [file dirname [info script]] .. ..]]

set_thread_count $::env(FLOW_THREADS)

source [file join [file dirname [info script]] corner.tcl]
read_corner_liberty SS
read_db $pnr_dir/6_final.odb

set spef_file $view_dir/vpe_tile_ss.spef
if {![file exists $spef_file]} {
  error "view_sdc: $spef_file is missing; the SS view session writes it"
}
set ::env(SIGNOFF_MODE) $mode
read_routed_timing $spef_file $project_dir/flow/sdc/vpe_tile.sdc
write_sdc -no_timestamp $view_dir/vpe_tile_$mode.sdc
