# =============================================================================
# timing.tcl : bank-select setup slack of a routed database
# =============================================================================

source [file join [file dirname [info script]] common.tcl]
read_corner_liberty $::env(ECO_CORNER)
read_db $::env(ECO_INPUT)
set_via_resistance
read_routed_timing $::env(ECO_SPEF) $project_dir/flow/sdc/vpe_tile.sdc

# =============================================================================
# Bank-select groups
# =============================================================================

# The groups of the flow's bank-select budget: into the bank enables, into
# the registered bank indices, and out of the load/store word address.
set groups [list \
  enable  [list -to [get_pins -hierarchical {*u_bank*enable_q*/D}]] \
  bank_m  [list -to [get_pins -hierarchical {*u_store.lsu_bank_m*/D *u_store.dma_bank_m*/D}]] \
  word    [list -from [get_cells -hierarchical {*u_mem_pipe.lsu_word*}]]]

set channel [open $::env(ECO_TIMING) w]
puts $channel "# $::env(ECO_CORNER) [file tail $::env(ECO_INPUT)]"
foreach {group selection} $groups {
  set paths [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
               -sort_by_slack {*}$selection]
  foreach path $paths {
    set start [get_full_name [get_property $path startpoint]]
    puts $channel [format "%-7s %9.1f %s %s" $group [get_property $path slack] \
                     [get_full_name [get_property $path endpoint]] $start]
  }
  if {[llength $paths]} {
    utl::report [format "eco: %s worst setup %.1f ps" $group [get_property [lindex $paths 0] slack]]
  }
}
close $channel

report_checks -path_delay max -fields {fanout capacitance slew} -digits 1 \
  {*}[dict get $groups enable]
report_checks -path_delay max -fields {fanout capacitance slew} -digits 1 \
  {*}[dict get $groups word]
