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
# The model's output tables take the top's load, so the constraints' output
# load goes too: the timer keeps the parasitics that it reduced at the first
# timing update (the constraints' own, for the mean clock arrival) with the
# load of that moment, and set_load after it changes nothing.
# The port budgets are left out too: the arcs are timed against the clock
# edge at the clk pin (below), and the top sets its own.
set channel [open $project_dir/flow/sdc/vpe_tile.sdc]
set constraints [read $channel]
close $channel
regsub -all -line {^set_driving_cell .*$} $constraints {} constraints
regsub -all -line {^set_load .*$} $constraints {} constraints
regsub -all -line {^\s*set_(input|output)_delay .*$} $constraints {} constraints
set work_dir [file join $view_dir work]
file mkdir $work_dir
set view_sdc $work_dir/vpe_tile_constraints_$suffix.sdc
set channel [open $view_sdc w]
puts $channel $constraints
close $channel
if {[regexp -line {^\s*set_(input|output)_delay } $constraints]} { error "views: port delays left in $view_sdc" }

# ASAP7 has one set of RC rules, so the three corners' SPEFs hold the same
# parasitics. Each session writes its own to keep one file a corner.
set ::env(SIGNOFF_MODE) func
read_routed_timing $view_dir/vpe_tile_$suffix.spef $view_sdc
set_drive 0 [get_ports clk]

# The functional mode holds scan_en low, which would leave scan_en and
# scan_in without arcs. The models free it, so that the top can time the
# scan ports in its shift mode.
unset_case_analysis [get_ports scan_en]

# =============================================================================
# Views
# =============================================================================

# write_timing_model sets the constraints' derates aside and keeps one set
# of arcs, from the late analysis, for both checks. A top that times its
# port paths on that alone passes paths that fail flat: hold at the outputs
# reads the late clock-to-output, and no arc carries the derates. The model
# it writes serves here only as the frame (ports, capacitances, the load
# axis of each output); the arcs come from the tile's own derated timing
# below, into a late library (read with read_liberty -max) and an early one
# (read_liberty -min).
# Timing from and to the ports against the clock edge at the clk pin: each
# input arrives at 0 and each output is required at 0 and at one period, with
# no uncertainty and no external load, as the frame has them. The
# constraints' derates stay. Then an input's setup arc is the period less
# its setup slack, its hold arc is its hold slack negated, and an output's
# late and early clock-to-output are the period less its setup slack and its
# hold slack.
set_clock_uncertainty -setup 0 [get_clocks clk]
set_clock_uncertainty -hold  0 [get_clocks clk]
set data_inputs [all_inputs -no_clocks]
set outputs     [all_outputs]
set_input_delay  0 -clock clk $data_inputs
set_output_delay 0 -clock clk $outputs

# Input edges: the late arcs are timed with the slowest edge that the
# constraints' driving cell (BUFx4_ASAP7_75t_R) gives into the largest input
# load of the tile at the corner (78, 50 and 34 ps at SS, TT and FF), rounded
# up, since a slow edge slows the first gate inside; the early arcs with a
# sharp edge. Both libraries give the figure as each data input's
# max_transition, so the top's slew check holds its drivers to it.
set input_slew [dict get {SS 80.0 TT 55.0 FF 40.0} $corner]
set_input_transition -max $input_slew $data_inputs
set_input_transition -min 0.0 $data_inputs
set period [get_property [get_clocks clk] period]

proc port_slacks {ports} {
  set found {}
  foreach port $ports {
    set values {}
    foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
      set value [get_property $port $property]
      lappend values [expr {[string is double -strict $value] && abs($value) < 1e6 ? $value : ""}]
    }
    dict set found [get_full_name $port] $values
  }
  return $found
}

set derated_in  [port_slacks $data_inputs]
set derated_out [port_slacks $outputs]

# Input capacitance of the early library
# A port net that runs far into the tile shields most of its capacitance
# from the top's driver, and a lumped total then makes that driver slower
# than flat timing has it, so the top's hold would read kinder. The early
# library gives each data input the near capacitance of its net's pi model,
# which no driver sees less of. The late library keeps the total.
set near_caps {}
foreach port $data_inputs {
  set name [get_full_name $port]
  set near ""
  foreach rf {rise fall} {
    set model [sta::find_pi_elmore [sta::get_port_pin $port] $rf min]
    if {[llength $model] != 3} break
    set value [expr {[lindex $model 0] * 1e15}]
    if {$near eq "" || $value < $near} { set near $value }
  }
  if {[llength $model] == 3} {
    dict set near_caps $name $near
  } elseif {[llength [get_pins -quiet -of_objects [get_nets -quiet $name]]]} {
    error "views: no pi model of the net at input $name"
  }
}
puts [format "views %s: near capacitance of %d data inputs" $corner [dict size $near_caps]]

# The clock pin's insertion: OpenSTA subtracts a model's clock tree path
# from the clock's arrival at the pin on every arc, with an ideal clock and a
# propagated one alike, and a top's tree builder balances the pin by it. Both
# libraries give one figure, the mean arrival at the tile's registers (the
# macros left out, as the constraints count it), and every arc adds it back,
# so that each arc counts from the clock at the pin itself.
set arrivals {}
foreach pin [all_registers -clock_pins] {
  if {[get_property [get_cells -of_objects $pin] ref_name] eq "fakeram_256x64"} continue
  set early [get_property $pin arrival_min_rise]
  set late  [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($early) > 1e6 || abs($late) > 1e6} continue
  lappend arrivals [expr {($early + $late) / 2.0}]
}
set insertion [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
puts [format "views %s: clock tree path %.2f ps, the mean arrival at %d registers" $corner $insertion [llength $arrivals]]

# The frame's clock-to-output tables were made without derates. Timed again
# without them, the same outputs give the point that each table counts from.
foreach type {cell_delay net_delay} {
  set_timing_derate -early 1.0 -$type
  set_timing_derate -late  1.0 -$type
}
set_timing_derate -early 1.0 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.0 -cell_delay [get_lib_cells */fakeram_256x64]
set plain_out [port_slacks $outputs]

# The frame. It sets the derates and port delays aside itself.
set base_lib $work_dir/vpe_tile_${suffix}_base.lib
write_timing_model -library_name vpe_tile_$suffix $base_lib


# =============================================================================
# Early and late libraries
# =============================================================================

# late derate of the final stage's load term, as the constraints set it
set derate_late  1.05
set derate_early 0.95

proc view_value {number} { return [format %.5f $number] }

# setup and hold arcs of an input, rise then fall
proc check_arcs {port} {
  global derated_in period
  lassign [dict get $derated_in $port] setup_rise setup_fall hold_rise hold_fall
  set arcs {}
  foreach label {setup_rise setup_fall} {
    set slack [set $label]
    dict set arcs $label [expr {$slack eq "" ? "" : $period - $slack}]
  }
  foreach label {hold_rise hold_fall} {
    set slack [set $label]
    dict set arcs $label [expr {$slack eq "" ? "" : -$slack}]
  }
  return $arcs
}

# One library from the frame. side is late or early.
proc write_side {side base_lib out_lib} {
  global derated_out plain_out period derate_late derate_early suffix insertion input_slew near_caps
  set scale [expr {$side eq "late" ? $derate_late : $derate_early}]
  set in  [open $base_lib r]
  set out [open $out_lib w]
  set pin ""
  set type ""
  set table ""
  set changed 0
  set near_changed 0
  set frame_worse 0
  while {[gets $in line] >= 0} {
    if {[regexp {^(\s*)library\s*\(\s*"?([^")]+)"?\s*\)\s*\{} $line -> indent name]} {
      puts $out "/* Generated by flow/scripts/views.tcl from the routed tile: the $side"
      puts $out "   library of corner [string toupper $suffix], to be read with read_liberty"
      puts $out "   [expr {$side eq "late" ? "-max" : "-min"}]. Do not edit. */"
      puts $out "${indent}library (vpe_tile_${suffix}_$side) \{"
      continue
    }
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} { set type "" }
    if {[regexp {^\s*bus\(} $line]} { set pin "" }
    if {[regexp {^(\s*)direction\s*:\s*input;} $line -> indent] && $pin ne "clk"} {
      puts $out $line
      puts $out "${indent}max_transition : [view_value $input_slew];"
      continue
    }
    if {[regexp {^(\s*)capacitance\s*:\s*([0-9.eE+-]+);} $line -> indent total] && $side eq "early" \
          && [dict exists $near_caps $pin]} {
      set near [dict get $near_caps $pin]
      if {$near > $total + 0.01} { error "views: near capacitance of $pin, $near fF, above its total of $total fF" }
      puts $out "${indent}capacitance : [view_value $near];"
      incr near_changed
      continue
    }
    if {[regexp {^\s*timing_type\s*:\s*(\S+);} $line -> type]} {}
    if {[regexp {^\s*(rise_constraint|fall_constraint|cell_rise|cell_fall|rise_transition|fall_transition)\(} $line -> table]} {}
    if {[regexp {^(\s*)values\("([^"]*)"\);} $line -> indent numbers]} {
      set numbers [split [string map {" " ""} $numbers] ,]
      if {$type in {min_clock_tree_path max_clock_tree_path} && $table in {cell_rise cell_fall}} {
        puts $out "${indent}values(\"[view_value $insertion]\");"
        incr changed
        continue
      }
      if {$type in {setup_rising hold_rising} && $table in {rise_constraint fall_constraint}} {
        set arcs [check_arcs $pin]
        set key [expr {$type eq "setup_rising" ? "setup" : "hold"}]_[expr {$table eq "rise_constraint" ? "rise" : "fall"}]
        set value [dict get $arcs $key]
        if {$value eq ""} { error "views: $pin has a $key arc in the frame but no derated path" }
        if {$value < [lindex $numbers 0] - 0.01} { incr frame_worse }
        set value [expr {$key in {setup_rise setup_fall} ? $value - $insertion : $value + $insertion}]
        puts $out "${indent}values(\"[view_value $value]\");"
        incr changed
        continue
      }
      if {$type eq "rising_edge" && $table in {cell_rise cell_fall}} {
        set rf [expr {$table eq "cell_rise" ? "rise" : "fall"}]
        lassign [dict get $derated_out $pin] late_rise late_fall early_rise early_fall
        lassign [dict get $plain_out $pin] plain_rise plain_fall
        set slack [set ${side}_$rf]
        set plain [set plain_$rf]
        if {$slack eq "" || $plain eq ""} { error "views: $pin has a clock-to-output arc in the frame but no derated path" }
        # arrival at no external load, derated, and the undelayed one that the
        # frame's table counts its load term from
        set arrival [expr {$side eq "late" ? $period - $slack : $slack}]
        set origin  [expr {$period - $plain}]
        set values {}
        foreach number $numbers {
          lappend values [expr {$arrival + $scale * ($number - $origin)}]
        }
        if {$side eq "late" && [lindex $values 0] < [lindex $numbers 0] - 0.01} { incr frame_worse }
        set values [lmap value $values {view_value [expr {$value + $insertion}]}]
        puts $out "${indent}values(\"[join $values ,]\");"
        incr changed
        continue
      }
    }
    puts $out $line
  }
  close $in
  close $out
  puts [format "views %s %s: %d arcs from derated timing, %d where the frame is worse, %d near capacitances" \
          [string toupper $suffix] $side $changed $frame_worse $near_changed]
  if {$side eq "early" && $near_changed != [dict size $near_caps]} {
    error "views: $near_changed of [dict size $near_caps] near capacitances written"
  }
  if {$frame_worse} { error "views: the derated $side arcs are kinder than the frame's at $frame_worse arcs" }
}

write_side late  $base_lib $view_dir/vpe_tile_${suffix}_late.lib
write_side early $base_lib $view_dir/vpe_tile_${suffix}_early.lib

# The corner-free views come with the slow corner's session.
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/vpe_tile.lef
  write_verilog $view_dir/vpe_tile.v
}
