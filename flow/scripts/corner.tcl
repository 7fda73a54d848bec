# =============================================================================
# corner.tcl : Liberty of one corner for single-corner sessions
# =============================================================================

# A session that times one corner (SS, TT or FF) reads only its Liberty, as
# sign-off does, since a second corner in the same session mixes the
# corners' clock latencies and parasitics.
proc read_corner_liberty {corner} {
  set platform_dir $::env(FLOW_HOME)/platforms/asap7
  source $platform_dir/liberty_suppressions.tcl
  foreach vt {LVT RVT SLVT} {
    foreach {group version} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
      read_liberty [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${version}.lib*]
    }
  }
  read_liberty $platform_dir/lib/NLDM/fakeram_256x64.lib
}

# Routed parasitics go through a SPEF file, which the timer reads, and the
# constraints are read after it, so that the port budgets count from the
# extracted mean clock arrival.
proc read_routed_timing {spef_file sdc_file} {
  if {![file exists $spef_file]} {
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
    write_spef $spef_file
  }
  read_spef $spef_file
  set ::clock_tree_built 1
  read_sdc $sdc_file
  set_propagated_clock [all_clocks]
}
