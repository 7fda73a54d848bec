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

source $platform_dir/liberty_suppressions.tcl
foreach vt {LVT RVT SLVT} {
  foreach {group version} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    read_liberty [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${version}.lib*]
  }
}
read_liberty $platform_dir/lib/NLDM/fakeram_256x64.lib

read_db $pnr_dir/6_final.odb

# =============================================================================
# Constraints
# =============================================================================

# The functional mode with the built tree. The top gives the real drivers,
# so the inputs are taken as ideal here; a driving cell would be counted into
# every input arc of the model.
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc $project_dir/flow/sdc/vpe_tile.sdc
set_propagated_clock [all_clocks]
set_drive 0 [all_inputs]

# =============================================================================
# Parasitics and views
# =============================================================================

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_timing_model -library_name vpe_tile_$suffix $view_dir/vpe_tile_$suffix.lib

# The corner-free views come with the slow corner's session.
if {$corner eq "SS"} {
  write_spef $view_dir/vpe_tile.spef
  write_sdc -no_timestamp $view_dir/vpe_tile.sdc
  write_abstract_lef -bloat_occupied_layers $view_dir/vpe_tile.lef
  write_verilog $view_dir/vpe_tile.v
}
