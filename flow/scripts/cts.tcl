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
# Where a clock gate drives a bank's macros, the gate is taken off instead and
# keeps its macros. The RTL's ICGx1 is then widened to an LVT ICGx4: two macro
# clock pins load it with 50 fF, over its 46 fF limit, and it took 134 ps to
# switch them at FF.
set clock_net [$block findNet clk]
set macros {}
set macro_gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set clock_pin [$inst findITerm clk]
    set driver [[$clock_pin getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
      set gate [$driver getInst]
      if {[lsearch -exact $macro_gates $gate] < 0} {
        [$gate findITerm CLK] disconnect
        $gate swapMaster [$db findMaster ICGx4_ASAP7_75t_L]
        lappend macro_gates $gate
      }
    } else {
      $clock_pin disconnect
    }
    lappend macros $inst
  }
}
utl::report "cts: [llength $macros] macro clock pins and [llength $macro_gates] macro clock gates taken off the tree"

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
# Gated branches
# =============================================================================

# The builder leaves the register file's gated branches 30 to 85 ps ahead of
# the free registers at SS. Each clock gate takes delay buffers ahead of its
# clock pin until its registers' mean arrival is within half a buffer of the
# free registers' mean.
set delay_master [$db findMaster BUFx2_ASAP7_75t_L]
set delay_step   20.0

proc clock_sinks {net through_gates} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      lappend sinks $inst
    } elseif {[string match BUF* $master] || ($through_gates && [string match ICG* $master])} {
      set output [$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]]
      if {[$output getNet] ne "NULL"} { lappend sinks {*}[clock_sinks [$output getNet] $through_gates] }
    }
  }
  return $sinks
}

proc late_arrival {insts} {
  set values [lmap inst $insts { get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise }]
  return [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$values]] / [llength $values]}]
}

set gates [lmap inst [$block getInsts] {
  expr {[string match ICG* [[$inst getMaster] getName]] ? $inst : [continue]}
}]
set gated_sinks {}
foreach gate $gates {
  dict set gated_sinks [$gate getName] [clock_sinks [[$gate findITerm GCLK] getNet] 1]
}
set free_sinks [clock_sinks $clock_net 0]
set free_arrival [late_arrival $free_sinks]

foreach gate $gates {
  set sinks [dict get $gated_sinks [$gate getName]]
  if {![llength $sinks]} continue
  set count 0
  set early [expr {$free_arrival - [late_arrival $sinks]}]
  while {$early > $delay_step / 2.0 && $count < 6} {
    set clock_pin [$gate findITerm CLK]
    set feed [$clock_pin getNet]
    set name [$gate getName]_delay$count
    set buffer [odb::dbInst_create $block $delay_master $name]
    set delayed [odb::dbNet_create $block ${name}_clk]
    $delayed setSigType CLOCK
    $clock_pin disconnect
    $clock_pin connect $delayed
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $delayed
    $buffer setLocation {*}[$gate getLocation]
    $buffer setPlacementStatus PLACED
    incr count
    estimate_parasitics -placement
    set early [expr {$free_arrival - [late_arrival $sinks]}]
  }
  utl::report [format "cts: %s %d delay buffers, %d registers %.1f ps from the free mean at SS" \
    [$gate getName] $count [llength $sinks] $early]
}
global_connect

# =============================================================================
# SRAM clocks
# =============================================================================

# Each bank's two macros get one buffer in the bank channel, fed from the
# register tree one or more levels above the leaves of the bank's input
# registers. The level is the lowest that puts the macros at least 35 ps
# ahead of those registers at FF, and delay buffers ahead of the macro buffer
# bring a larger lead down to 50 ps. Routed wires added up to 25 ps to this
# estimate, and SS scales the lead by about 1.65, so it stays within 30 to
# 120 ps at every corner. The macro inputs then need little hold
# repair and the read path in X gains the same time.
set lead_min 35.0
set lead_max 50.0
set buffer_allowance 12.0

proc clock_driver_net {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} { return "" }
  set input [[$driver getInst] findITerm A]
  if {$input eq "NULL"} { return "" }
  return [$input getNet]
}

proc behind_gate {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return 0 }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} { return 1 }
    set input [$inst findITerm A]
    if {$input eq "NULL"} { return 0 }
    set net [$input getNet]
  }
}

proc mean {values} {
  return [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$values]] / [llength $values]}]
}

proc early_arrival {pin_name} {
  return [get_property [get_pins $pin_name] arrival_min_rise]
}

# A configuration may set flow_sram_trunk: the SRAM clocks then hang on a
# trunk of their own instead of on the register tree, whose upper nets their
# long wires slowed (the low-power tile, runs/low_power.rst, section 9). A
# BUFx24 on the clock port's net, beside the cell that
# flow_sram_trunk_beside names, drives one BUFx24 for each row of banks,
# 20 um from the row's SRAM clock buffers toward the die's centre and at
# their mean x, and that drives the row's SRAM clock buffers.
set sram_trunk ""
if {[info exists ::flow_sram_trunk] && $::flow_sram_trunk} {
  set trunk_buffer [odb::dbInst_create $block [$db findMaster BUFx24_ASAP7_75t_L] sram_clock_trunk_buffer]
  set sram_trunk [odb::dbNet_create $block sram_clock_trunk]
  $sram_trunk setSigType CLOCK
  [$trunk_buffer findITerm A] connect $clock_net
  [$trunk_buffer findITerm Y] connect $sram_trunk
  $trunk_buffer setLocation {*}[[$block findInst $::flow_sram_trunk_beside] getLocation]
  $trunk_buffer setPlacementStatus PLACED
  set trunk_rows {}
}

# The trunk's net for a bank's row, its buffer made on first use.
proc sram_row_net {block db trunk buffer_x buffer_y row_x} {
  set die [$block getDieArea]
  set centre [expr {([$die yMin] + [$die yMax]) / 2}]
  set row [expr {$buffer_y > $centre ? "upper" : "lower"}]
  set net [$block findNet sram_clock_row_$row]
  if {$net ne "NULL"} { return $net }
  set step [expr {20 * [$block getDbUnitsPerMicron]}]
  set row_buffer [odb::dbInst_create $block [$db findMaster BUFx24_ASAP7_75t_L] sram_clock_row_${row}_buffer]
  set net [odb::dbNet_create $block sram_clock_row_$row]
  $net setSigType CLOCK
  [$row_buffer findITerm A] connect $trunk
  [$row_buffer findITerm Y] connect $net
  $row_buffer setLocation $row_x [expr {$buffer_y > $centre ? $buffer_y - $step : $buffer_y + $step}]
  $row_buffer setPlacementStatus PLACED
  return $net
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

  # common leaf: the tree net that most of the bank's free registers hang on.
  # A register behind a clock gate is left out, since the macros must not
  # tap a gated branch.
  set leaves {}
  foreach inst $registers {
    set net [[$inst findITerm CLK] getNet]
    if {![behind_gate $net]} { dict incr leaves [$net getName] }
  }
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
  set bank_gates [lmap gate $macro_gates {
    expr {[string match "$prefix.*" [$gate getName]] ? $gate : [continue]}
  }]
  if {[llength $bank_gates]} {
    # buffer -> bank's macro gate -> macros, the gate beside the buffer
    foreach gate $bank_gates {
      [$gate findITerm CLK] connect $macro_net
      $gate setLocation $buffer_x $buffer_y
      $gate setPlacementStatus PLACED
    }
  } else {
    foreach inst $bank_macros { [$inst findITerm clk] connect $macro_net }
  }
  $buffer setLocation $buffer_x $buffer_y
  $buffer setPlacementStatus PLACED

  # The arrivals on the tree pick the first level with room for the buffer,
  # and the timer then confirms the lead with the buffer in place.
  set tap [clock_driver_net [$block findNet $leaf]]
  set level 1
  if {$sram_trunk ne ""} {
    set row_x {}
    foreach other $macros {
      set box [[$other findITerm clk] getBBox]
      if {([$box yMin] > [[$block getDieArea] yMax] / 2) == ($buffer_y > [[$block getDieArea] yMax] / 2)} {
        lappend row_x [expr {([$box xMin] + [$box xMax]) / 2}]
      }
    }
    set row_x [expr {int([mean $row_x])}]
    set tap [sram_row_net $block $db $sram_trunk $buffer_x $buffer_y $row_x]
    set level 0
  }
  while {$tap ne "" && $sram_trunk eq ""} {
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

  set delays 0
  while {$lead > $lead_max && $delays < 6} {
    set input [$buffer findITerm A]
    set feed [$input getNet]
    set delay [odb::dbInst_create $block $delay_master ${prefix}_sram_clock_delay$delays]
    set delayed [odb::dbNet_create $block ${prefix}_sram_clock_delay${delays}_clk]
    $delayed setSigType CLOCK
    $input disconnect
    $input connect $delayed
    [$delay findITerm A] connect $feed
    [$delay findITerm Y] connect $delayed
    $delay setLocation $buffer_x $buffer_y
    $delay setPlacementStatus PLACED
    incr delays
    global_connect
    estimate_parasitics -placement
    set macro_arrival [mean [lmap inst $bank_macros { early_arrival "[$inst getName]/clk" }]]
    set lead [expr {$register_arrival - $macro_arrival}]
  }
  set late_lead [expr {[mean [lmap pin $register_pins { get_property [get_pins $pin] arrival_max_rise }]] - \
    [mean [lmap inst $bank_macros { get_property [get_pins "[$inst getName]/clk"] arrival_max_rise }]]}]
  utl::report [format "cts: bank %d macros on level %d above %s with %d delay buffers, %.1f ps ahead at FF, %.1f at SS" \
    $bank $level $leaf $delays $lead $late_lead]
}

# =============================================================================
# Scan order
# =============================================================================

source [file join [file dirname [info script]] scan_order.tcl]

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
repair_setup -repair_tns 100 -setup_margin 10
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
