# =============================================================================
# views.tcl : hand-off views of the final tile, one corner a session
# =============================================================================

# With several corners loaded, a timing model takes the slow corner's
# clock-to-output at the fast corner too and hides hold misses at the top,
# so each session loads one corner (VIEW_CORNER is SS, TT or FF).
set corner      $::env(VIEW_CORNER)
set pnr_dir     [file normalize $::env(PNR_DIR)]
set view_dir    [file normalize $::env(VIEW_DIR)]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set project_dir [file normalize [file join [file dirname [info script]] .. ..]]
set suffix      [string tolower $corner]

set_thread_count $::env(FLOW_THREADS)
file mkdir $view_dir

source [file join [file dirname [info script]] corner.tcl]
read_corner_liberty $corner
read_db $pnr_dir/6_final.odb

# The SPEF carries the vias, as sign-off's extraction does.
source [file join [file dirname [info script]] via_rc.tcl]
set_via_resistance

# =============================================================================
# Constraints
# =============================================================================

# The functional mode with the built tree. The top gives the real drivers,
# and a driving cell would be counted into every arc of the model, the
# clock's included, so the views read the mode's constraints without one.
set channel [open $project_dir/flow/sdc/vpe_tile.sdc]
set constraints [read $channel]
close $channel
regsub -all -line {^set_driving_cell .*$} $constraints {} constraints
set view_sdc $view_dir/vpe_tile_constraints_$suffix.sdc
set channel [open $view_sdc w]
puts $channel $constraints
close $channel

# ASAP7 has one set of RC rules, so the three corners' SPEFs hold the same
# parasitics. Each session writes its own to keep one file a corner.
set ::env(SIGNOFF_MODE) func
read_routed_timing $view_dir/vpe_tile_$suffix.spef $view_sdc
set_drive 0 [all_inputs]

# =============================================================================
# Views
# =============================================================================

write_timing_model -library_name vpe_tile_$suffix $view_dir/vpe_tile_$suffix.lib

# The corner-free views come with the slow corner's session.
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/vpe_tile.lef
  write_verilog $view_dir/vpe_tile.v
}
