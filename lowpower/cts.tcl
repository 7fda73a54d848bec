# =============================================================================
# cts.tcl : tree stage of the low-power tile
# =============================================================================

# The low-power tile runs the tile's tree stage (flow/scripts/cts.tcl) with
# four changes around the tree builder, made by wrapping its command.
#
# The builder gives the 57 register gates a tree of their own beside the
# register tree and balances the two with delay buffers: in build 1 two
# BUFx24 ahead of the whole register tree and six in the gates' tree, which
# made insertion 463 ps and register skew 66 ps at SS after routing, with
# the gated branches still 17 to 45 ps late (runs/low_power.rst, section 5).
#
# 1. Before the builder, the register gates are widened from ICGx1 to ICGx2
#    (LVT), and the bank gates from ICGx4 to ICGx8DC (below). The ICGx1
#    took about 40 ps to drive its subtree's root buffer; with ICGx2 the
#    builder's balancing put 21 ps less ahead of every free register (free
#    mean 324.3 against 345.5 ps at SS on placement estimates).
# 2. The builder's leaves are smaller (below), for a tighter free tree.
# 3. After it, the delay buffers inside the gates' tree come out. The tile's
#    gated-branch loop then pads each early gate with buffers of about 20 ps
#    until its registers are within half a buffer of the free mean, which is
#    finer than a BUFx24.
# 4. A gated branch still more than 4 ps after the free mean takes the next
#    larger buffer ahead of its gate, once: the gates' tree feeds gates
#    alone, so the free registers do not move. Trials that moved late gates
#    a level up the tree, or resized the free tree's leaves, made the
#    latest registers later (runs/low_power.rst, section 5).
#
# The SRAM clocks, scan order and repair follow as in the tile's stage.

rename clock_tree_synthesis builder_clock_tree_synthesis

proc clock_tree_synthesis {args} {
  lp_widen_gates
  dict for {option value} $::lp_cluster {
    set index [lsearch -exact $args $option]
    if {$index < 0} { utl::error FLW 32 "lp_cts: the tile's tree stage no longer sets $option" }
    lset args [expr {$index + 1}] $value
  }
  puts "lp_cts: builder with $args"
  builder_clock_tree_synthesis {*}$args
  lp_balance_tree
}

# Leaves of 12 flops within 25 um in place of the tile's 20 within 40. The
# free registers here are 4,295 of 11,422, spread thinner than the tile's,
# and the tile's clustering gave them a spread of 40.7 ps at SS on placement
# estimates (the tile's own free registers: 22.4 ps); 12 within 25 gave
# 32.6 ps, for 9 ps later registers.
set ::lp_cluster {-sink_clustering_size 12 -sink_clustering_max_diameter 25}

# The register gates' ICGx1 drives its subtree's root buffer slowly: a
# larger gate (ICGx2 in a placement trial) brought the gated branches about
# 20 ps earlier, which the builder would otherwise add ahead of every free
# register.
set ::lp_gate_master [expr {[info exists ::env(LP_GATE_MASTER)] ? $::env(LP_GATE_MASTER) : "ICGx2_ASAP7_75t_L"}]

# The tile's stage has widened the bank gates to ICGx4 and taken them off
# the tree by now. Each bank's SRAM clock runs from a tap of the register
# tree through the bank's SRAM clock buffer and its gate, and bank 3, at the
# far side from the clock port, found no tap with room for that at 35 ps of
# lead (FLW-10 in build 3's first tree stage). With an ICGx8DC the same tap
# gave 15 ps more lead at FF (bank 3 on clk_regs: 40.3 against 25.4 ps).
set ::lp_macro_gate_master ICGx8DC_ASAP7_75t_L

proc lp_widen_gates {} {
  set db [ord::get_db]
  set count 0
  set macro_count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "ICGx1_ASAP7_75t_R" || $master eq "ICGx1_ASAP7_75t_L"} {
      $inst swapMaster [$db findMaster $::lp_gate_master]
      incr count
    } elseif {[string match ICG* $master] && [[$inst findITerm CLK] getNet] eq "NULL"} {
      $inst swapMaster [$db findMaster $::lp_macro_gate_master]
      incr macro_count
    }
  }
  utl::report "lp_cts: $count register clock gates widened to $::lp_gate_master, $macro_count bank gates to $::lp_macro_gate_master"
}

# A gated branch whose registers' mean arrival at SS is more than
# lp_gate_late ps after the free registers' mean takes a larger buffer ahead
# of its gate, for lp_gate_rounds rounds.
set ::lp_gate_late   4.0
set ::lp_gate_rounds 1
set ::lp_sizes {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}

proc lp_master {inst} { return [[$inst getMaster] getName] }

proc lp_late {pin} { return [get_property [get_pins $pin] arrival_max_rise] }

proc lp_mean {values} {
  return [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$values]] / [llength $values]}]
}

# The clock gate above a clock net, or "" on the free tree.
proc lp_gate_above {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    if {[string match ICG* [lp_master $inst]]} { return $inst }
    set input [$inst findITerm A]
    if {$input eq "NULL"} { return "" }
    set net [$input getNet]
  }
}

# True if a clock net leads to a free register through buffers alone.
proc lp_free_below {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    set master [lp_master $inst]
    if {[string match SDFH* $master] && ![string match spare_* [$inst getName]]} { return 1 }
    if {[string match BUF* $master] && ![string match clkload* [$inst getName]]} {
      if {[lp_free_below [[$inst findITerm Y] getNet]]} { return 1 }
    }
  }
  return 0
}

# Removes a buffer; its loads go to its input net.
proc lp_bypass {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] eq $inst} continue
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# Registers by their leaf buffer, and the free ones' mean.
proc lp_leaves {} {
  set leaves {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [lp_master $inst]] || [string match spare_* [$inst getName]]} continue
    set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
    if {$driver eq "NULL"} continue
    dict lappend leaves [[$driver getInst] getName] "[$inst getName]/CLK"
  }
  return $leaves
}

proc lp_report {label} {
  set free {}
  set branches {}
  dict for {leaf pins} [lp_leaves] {
    set times [lmap pin $pins {lp_late $pin}]
    set inst [[ord::get_db_block] findInst $leaf]
    set output [$inst findITerm [expr {[string match ICG* [lp_master $inst]] ? "GCLK" : "Y"}]]
    set gate [expr {[string match ICG* [lp_master $inst]] ? $inst : [lp_gate_above [$output getNet]]}]
    if {$gate eq ""} { lappend free {*}$times } else { dict lappend branches [$gate getName] {*}$times }
  }
  set free_mean [lp_mean $free]
  set all [concat $free {*}[dict values $branches]]
  set offsets [lmap {gate times} $branches { expr {[lp_mean $times] - $free_mean} }]
  utl::report [format "lp_cts: %s: free mean %.1f ps at SS, free %.1f to %.1f, gated branches %+.1f to %+.1f, all %.1f to %.1f" \
    $label $free_mean [tcl::mathfunc::min {*}$free] [tcl::mathfunc::max {*}$free] \
    [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] \
    [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all]]
  return [list $free_mean $branches]
}

proc lp_balance_tree {} {
  set block [ord::get_db_block]
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  lp_report "builder"

  # The builder's delay buffers inside the gates' tree out; the tile's
  # gated-branch loop pads early branches more finely afterwards.
  set removed 0
  foreach inst [$block getInsts] {
    if {[string match delaybuf_* [$inst getName]] && ![lp_free_below [[$inst findITerm Y] getNet]]} {
      lp_bypass $inst
      incr removed
    }
  }
  estimate_parasitics -placement
  lassign [lp_report "$removed delay buffers of the gates' tree out"] free_mean branches

  # A late gated branch takes a larger buffer ahead of its gate. The gates'
  # tree feeds gates alone, so the free registers do not move; moving a gate
  # a level up instead loaded that level and made the others later (+54 ps
  # in a trial).
  for {set round 1} {$round <= $::lp_gate_rounds} {incr round} {
    set sized {}
    dict for {name times} $branches {
      if {[lp_mean $times] - $free_mean <= $::lp_gate_late} continue
      set driver [[[[$block findInst $name] findITerm CLK] getNet] getFirstOutput]
      if {$driver eq "NULL"} continue
      set inst [$driver getInst]
      if {[lsearch -exact $sized $inst] >= 0} continue
      set index [lsearch -exact $::lp_sizes [lp_master $inst]]
      if {$index < 0 || $index + 1 >= [llength $::lp_sizes]} continue
      $inst swapMaster [[ord::get_db] findMaster [lindex $::lp_sizes [expr {$index + 1}]]]
      lappend sized $inst
    }
    estimate_parasitics -placement
    lassign [lp_report "gates' tree round $round, [llength $sized] buffers larger"] free_mean branches
  }
}

# The SRAM clocks hang on a trunk of their own from the clock port, beside
# the register tree's root (flow/scripts/cts.tcl). On the register tree
# their taps were its upper nets, 5 to 7 levels above the banks' leaves, and
# their long wires slowed those nets: the root nets' slew reached 95 to 122
# ps at SS and the register skew 102 ps on placement estimates in build 3's
# second tree stage.
set ::flow_sram_trunk 1
set ::flow_sram_trunk_beside clkbuf_regs_0_clk

source [file join [file dirname [file normalize [info script]]] .. flow scripts cts.tcl]
