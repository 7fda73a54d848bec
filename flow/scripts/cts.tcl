# =============================================================================
# cts.tcl : clock tree, SRAM clocks and repair at both corners
# =============================================================================

set ::flow_corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]
load_design 3_place.odb

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# =============================================================================
# SRAM clock pins off the tree
# =============================================================================

# The builder would put the macros on a tree of their own, clocked well before
# the registers. They are taken off here and hung on the register tree below.
set clock_net [$block findNet clk]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    [$inst findITerm clk] disconnect
    lappend macros $inst
  }
}
utl::report "cts: [llength $macros] macro clock pins taken off the tree"

# =============================================================================
# Tree
# =============================================================================

# The builder starts its H-tree at the centre of the sinks, which is the
# centre of the band between the macro rows. Leaves of 20 flops within 40 um
# keep the clock-pin slew under 60 ps at TT. The register-file entries' gated
# branches get trees of their own, balanced against the free ones.
clock_tree_synthesis \
  -root_buf BUFx24_ASAP7_75t_L \
  -buf_list {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable \
  -sink_clustering_size 20 \
  -sink_clustering_max_diameter 40 \
  -repair_clock_nets \
  -apply_ndr none

set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew

# =============================================================================
# SRAM clocks
# =============================================================================

# Each bank's two macros get one buffer in the bank channel, fed from the
# register tree one or more levels above the leaves of the bank's input
# registers. The level is the lowest that puts the macros at least 30 ps
# ahead of those registers at FF, so that the macro inputs need little hold
# repair and the read path in X gains the same time.
set lead_min 30.0
set buffer_allowance 12.0

proc clock_driver_net {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} { return "" }
  set input [[$driver getInst] findITerm A]
  if {$input eq "NULL"} { return "" }
  return [$input getNet]
}

proc mean {values} {
  return [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$values]] / [llength $values]}]
}

proc early_arrival {pin_name} {
  return [get_property [get_pins $pin_name] arrival_min_rise]
}

for {set bank 0} {$bank < 8} {incr bank} {
  set prefix u_memory.u_store.u_bank$bank
  set registers [lmap inst [$block getInsts] {
    expr {[string match "$prefix.*_q*" [$inst getName]] ? $inst : [continue]}
  }]
  set register_pins [lmap inst $registers { expr {"[$inst getName]/CLK"} }]
  set bank_macros [lmap inst $macros {
    expr {[string match "$prefix.*" [$inst getName]] ? $inst : [continue]}
  }]

  # common leaf: the tree net that most of the bank's registers hang on
  set leaves {}
  foreach inst $registers { dict incr leaves [[[$inst findITerm CLK] getNet] getName] }
  set leaf [lindex [lsort -stride 2 -index 1 -integer -decreasing $leaves] 0]
  set register_arrival [mean [lmap pin $register_pins {early_arrival $pin}]]

  # buffer between the two macros' clock pins
  set sum_x 0
  set sum_y 0
  foreach inst $bank_macros {
    set box [[$inst findITerm clk] getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set buffer_x [expr {$sum_x / [llength $bank_macros]}]
  set buffer_y [expr {$sum_y / [llength $bank_macros]}]

  set buffer [odb::dbInst_create $block [$db findMaster BUFx4f_ASAP7_75t_L] ${prefix}_sram_clock_buffer]
  set macro_net [odb::dbNet_create $block ${prefix}_sram_clock]
  $macro_net setSigType CLOCK
  [$buffer findITerm Y] connect $macro_net
  foreach inst $bank_macros { [$inst findITerm clk] connect $macro_net }
  $buffer setLocation $buffer_x $buffer_y
  $buffer setPlacementStatus PLACED

  # The arrivals on the tree pick the first level with room for the buffer,
  # and the timer then confirms the lead with the buffer in place.
  set tap [clock_driver_net [$block findNet $leaf]]
  set level 1
  while {$tap ne ""} {
    set tap_arrival [get_property [get_pins -of_objects [get_nets [$tap getName]] -filter "direction == output"] arrival_min_rise]
    if {$register_arrival - $tap_arrival >= $lead_min + $buffer_allowance} break
    set tap [clock_driver_net $tap]
    incr level
  }
  while {$tap ne ""} {
    [$buffer findITerm A] connect $tap
    global_connect
    estimate_parasitics -placement
    set macro_arrival [mean [lmap inst $bank_macros { early_arrival "[$inst getName]/clk" }]]
    set lead [expr {$register_arrival - $macro_arrival}]
    if {$lead >= $lead_min} break
    [$buffer findITerm A] disconnect
    set tap [clock_driver_net $tap]
    incr level
  }
  if {$tap eq ""} {
    utl::error FLW 10 "cts: bank $bank finds no tree level $lead_min ps ahead of its registers"
  }
  utl::report [format "cts: bank %d macros on level %d above %s, %.1f ps ahead at FF" \
    $bank $level $leaf $lead]
}

# =============================================================================
# Timing repair after the tree
# =============================================================================

# The port budgets count from the mean clock arrival, so the constraints are
# read again with the tree in place.
set ::clock_tree_built 1
design_settings
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_clock_skew
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

repair_design
repair_timing -setup -repair_tns 100 -setup_margin 10
repair_timing -hold -hold_margin 10 -max_buffer_percent 20

# =============================================================================
# Legalization
# =============================================================================

detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_clock_skew
report_tns -digits 1
report_wns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_design_area

save_design 4_cts.odb
