# =============================================================================
# vpe_tile.sdc : clock, port budgets and derates by mode
# =============================================================================

source /opt/signoff/sdc.tcl

# =============================================================================
# Mode
# =============================================================================

# SIGNOFF_MODE selects func or shift. Without it the flow mode applies, which
# times func but leaves scan_en free, so that the shift paths between scan
# flops also get hold repair. Units are ps and fF throughout.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set sdc_mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::SIGNOFF_MODE]} {
  set sdc_mode $::SIGNOFF_MODE
} elseif {[info exists ::env(VPE_MODE)]} {
  set sdc_mode $::env(VPE_MODE)
} else {
  set sdc_mode flow
}
if {$sdc_mode ni {func shift flow}} {
  error "vpe_tile.sdc: unknown mode $sdc_mode"
}

# =============================================================================
# Grade
# =============================================================================

# VPE_GRADE selects the 850 MHz tile, the 1.0 GHz grade or the low-power
# tile (lp), which has the tile's period and budgets. An input budget of the
# grade is the tile's scaled by 1,000/1,176 and rounded up, and an output to a
# neighbour is the period less 35 ps less that neighbour's input budget. Only
# the tile's flow keeps a bank-select margin, for its late change.
if {[info exists ::env(VPE_GRADE)]} {
  set sdc_grade $::env(VPE_GRADE)
} elseif {[info exists ::VPE_GRADE]} {
  set sdc_grade $::VPE_GRADE
} else {
  set sdc_grade 850mhz
}

#             period  ring in  ring out  return in  return out  network  control  issue  bank margin
set grades {
  850mhz  {   1176    420      721       470        671         530      590      640    80 }
  1ghz    {   1000    358      607       400        565         451      502      545    0  }
  lp      {   1176    420      721       470        671         530      590      640    0  }
}
if {![dict exists $grades $sdc_grade]} {
  error "vpe_tile.sdc: unknown grade $sdc_grade"
}
lassign [dict get $grades $sdc_grade] func_period ring_in ring_out return_in return_out \
  network_budget control_budget issue_budget bank_select_margin

# =============================================================================
# Clock
# =============================================================================

set clock_period [expr {$sdc_mode eq "shift" ? 10000 : $func_period}]

create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# =============================================================================
# Scan enable
# =============================================================================

# The functional mode never shifts, so scan_en is held low there.
if {$sdc_mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
}

# The shift mode leaves scan_en free, so its paths to the scan flops and the
# clock gates' test enables are timed against the shift budget, both for the
# switch into shift and for the switch back to capture.

# =============================================================================
# Drivers, loads and derates
# =============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have only a typical view, so they carry twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# =============================================================================
# Port budgets against the mean clock arrival
# =============================================================================

set outside [at_mean_arrival clk]
set inputs  [all_inputs -no_clocks]
set outputs [all_outputs]

set_input_delay  {*}$outside -min 0 $inputs
set_output_delay {*}$outside -min 0 $outputs

# every port, shift
if {$sdc_mode eq "shift"} {
  set_input_delay  {*}$outside -max 4000 $inputs
  set_output_delay {*}$outside -max 4000 $outputs
}

if {$sdc_mode ne "shift"} {

  # rings, forward and return paths
  set_input_delay  {*}$outside -max $ring_in [get_ports {row_in_* col_in_* row_wrap_in_* col_wrap_in_*}]
  set_output_delay {*}$outside -max $ring_out [get_ports {row_out_* col_out_* row_wrap_out_* col_wrap_out_*}]

  # memory return channel
  set_input_delay  {*}$outside -max $return_in [get_ports ret_in_*]
  set_output_delay {*}$outside -max $return_out [get_ports ret_out_*]

  # network port
  set_input_delay  {*}$outside -max $network_budget [get_ports {net_in_valid net_in_kind* net_in_addr* net_in_data* net_out_ready net_out_rsp_ready}]
  set_output_delay {*}$outside -max $network_budget [get_ports {net_out_valid net_out_kind* net_out_addr* net_out_data* net_in_ready net_in_rsp_ready}]

  # barrier and reset
  set_input_delay  {*}$outside -max $control_budget [get_ports {barrier_release rst_n}]
  set_output_delay {*}$outside -max $control_budget [get_ports barrier_arrive]

  # issue link
  set_input_delay  {*}$outside -max $issue_budget [get_ports {issue_valid issue_bundle*}]
  set_output_delay {*}$outside -max $issue_budget [get_ports issue_ready]

  # scan
  set_input_delay  {*}$outside -max $control_budget [get_ports {scan_en scan_in*}]
  set_output_delay {*}$outside -max $control_budget [get_ports scan_out*]
}

# In the flow mode scan_en is free but only ever switches while shifting, at
# 10 ns. Five functional cycles stand in for the shift period, so the enable
# tree is sized for the shift budget and its hold check stays on the launch
# edge.
if {$sdc_mode eq "flow"} {
  set_multicycle_path -setup 5 -from [get_ports scan_en]
  set_multicycle_path -hold  4 -from [get_ports scan_en]
}

# The tile's flow keeps 80 ps of setup slack on the bank-select paths of both
# ports for a late change of the bank index, which adds one gate level after
# the word address. These paths end at the bank enables and the registered
# bank indices, or start at the load/store word address. Sign-off times them
# at the full period.
if {$sdc_mode eq "flow" && $bank_select_margin > 0} {
  set bank_select_ends [get_pins -hierarchical {*u_bank*enable_q*/D *u_store.lsu_bank_m*/D *u_store.dma_bank_m*/D}]
  set_max_delay [expr {$clock_period - $bank_select_margin}] -to $bank_select_ends
  set_max_delay [expr {$clock_period - $bank_select_margin}] -from [get_cells -hierarchical {*u_mem_pipe.lsu_word*}]
}

# The low-power tile's banks load their row and data registers through a
# clock gate enabled by the bank select of the next cycle, the same decode
# that feeds the bank enables. The gate's clock runs ahead of its registers by
# its own delay and a buffer level, and its enable setup is about twice a
# flop's, so the flow holds those enable pins 130 ps inside the period, in
# place of the tile's bank-select margin. Sign-off times them by the gating
# check at the full period.
if {$sdc_mode eq "flow" && $sdc_grade eq "lp"} {
  set_max_delay [expr {$clock_period - 130}] -to [get_pins -hierarchical {*u_bank*u_data_gate*/ENA}]
}
