# =============================================================================
# view_check.tcl : tile timing models against flat timing
# =============================================================================

proc setting {name default} {
  if {[info exists ::env($name)]} { return $::env($name) }
  return $default
}

set started     [clock seconds]
set script_file [file normalize [info script]]
set project_dir [file dirname [file dirname $script_file]]
set corner      $::env(VIEW_CORNER)
set suffix      [string tolower $corner]
set step        [setting VIEW_STEP flat]
set view_dir    [file normalize [setting VIEW_DIR $project_dir/build/views]]
set work_dir    [file normalize [setting VIEW_CHECK_DIR $project_dir/build/view_check]]
set late_file   [file normalize [setting VIEW_LATE $view_dir/vpe_tile_${suffix}_late.lib]]
set early_file  [file normalize [setting VIEW_EARLY $view_dir/vpe_tile_${suffix}_early.lib]]
set netlist     [file normalize [setting VIEW_NETLIST $view_dir/vpe_tile.v]]
set spef_file   [file normalize [setting VIEW_SPEF $view_dir/vpe_tile_$suffix.spef]]
set wrapper     [file normalize [setting VIEW_WRAPPER $project_dir/tests/cases/view_wrapper.v]]
file mkdir $work_dir

# clock of the functional mode
set period          [setting VIEW_PERIOD 1176.0]
set setup_margin    35.0
set hold_margin     8.0

# A view may not be more than 5 ps kinder on hold where flat is under 20 ps,
# nor more than 10 ps kinder on any setup or hold path. Kinder is allowed
# nowhere else; pessimism is reported, not judged.
set hold_watch      20.0
set hold_tolerance  5.0
set optimism_limit  10.0

set groups {row_in row_out row_wrap_in row_wrap_out col_in col_out col_wrap_in col_wrap_out
            ret_in ret_out net_in net_out issue_in issue_out barrier_in barrier_out reset_in}

# =============================================================================
# Procedures
# =============================================================================

# Port group of a tile port, as the tile's constraints arrange them
proc port_group {port direction} {
  set base [regsub {\[[0-9]+\]$} $port ""]
  if {[regexp {^((row|col)(_wrap)?)_(in|out)_} $base -> ring]} { return ${ring}_$direction }
  foreach {pattern group} {ret_* ret net_* net issue_* issue barrier_* barrier} {
    if {[string match $pattern $base]} { return ${group}_$direction }
  }
  if {$base eq "rst_n"} { return reset_in }
  return other_$direction
}

# Wrapper registers and the tile port each one meets
proc wrapper_registers {} {
  set found {}
  foreach cell [get_cells {launch_* capture_*}] {
    set name [get_full_name $cell]
    set role [expr {[string match launch_* $name] ? "launch" : "capture"}]
    # A launch register drives its tile input through a buffer, drive_NAME.
    set outer [expr {$role eq "launch" ? "drive_[string range $name 7 end]/Y" : "$name/D"}]
    set pin  [get_pins $outer]
    set net  [get_nets -of_objects $pin]
    set port ""
    foreach other [get_pins -of_objects $net] {
      if {[regexp {^u_tile/([^/]+)$} [get_full_name $other] -> port]} break
    }
    if {$port eq ""} { error "view_check: $name meets no tile port" }
    set direction [expr {$role eq "launch" ? "in" : "out"}]
    dict set found $name [dict create role $role port $port net [get_full_name $net] \
                                      outer $outer group [port_group $port $direction]]
  }
  return $found
}

# A path end lasts only until the next search, so each one is read before
# the next query.
proc worst_path {register role side} {
  if {$role eq "launch"} {
    set ends [find_timing_paths -from [get_pins $register/CLK] -path_delay $side -group_path_count 1]
  } else {
    set ends [find_timing_paths -to [get_pins $register/D] -path_delay $side -group_path_count 1]
  }
  return [lindex $ends 0]
}

proc append_report {end file} {
  sta::redirect_file_append_begin $file
  sta::report_path_end $end
  sta::redirect_file_end
}

proc slack_of {end} {
  if {$end eq ""} { return "" }
  return [get_property $end slack]
}

# =============================================================================
# Libraries and netlist
# =============================================================================

source $project_dir/flow/scripts/corner.tcl

# sta has no suppress_message, which the kit's suppression list calls
if {[info commands suppress_message] eq ""} {
  proc suppress_message {tool id} { suppress_msg $id }
}
read_corner_liberty $corner

if {$step eq "view"} {
  read_liberty -max $late_file
  read_liberty -min $early_file
} else {
  read_verilog $netlist
}
read_verilog $wrapper
link_design vpe_view_top
set registers [wrapper_registers]
sta::set_report_path_format full_clock

# =============================================================================
# View session
# =============================================================================

# As a top signs off: the tile's clock pin takes the propagated clock, which
# reaches it here through no wire at time 0 as in the flat session, and the
# wrapper registers stand at the flat session's mean arrival. The model's
# arcs carry the tile's derates, so the top derates only its own cells.
if {$step eq "view"} {
  set latency $::env(VIEW_LATENCY)
  create_clock -name clk -period $period [get_ports clk]
  set_clock_latency $latency [get_clocks clk]
  set_propagated_clock [get_pins u_tile/clk]
  set_clock_uncertainty -setup $setup_margin [get_clocks clk]
  set_clock_uncertainty -hold  $hold_margin  [get_clocks clk]

  set_timing_derate -early 0.95 -cell_delay
  set_timing_derate -late  1.05 -cell_delay
  set_timing_derate -early 1.0 -cell_delay [get_lib_cells */vpe_tile]
  set_timing_derate -late  1.0 -cell_delay [get_lib_cells */vpe_tile]

  set out [open $work_dir/view_$suffix.slack w]
  set report $work_dir/view_$suffix.rpt
  file delete $report
  dict for {register info} $registers {
    set slacks {}
    foreach side {max min} {
      set end [worst_path $register [dict get $info role] $side]
      lappend slacks [slack_of $end]
      if {$end ne ""} { append_report $end $report }
    }
    puts $out [list $register {*}$slacks]
  }
  close $out
  exit 0
}

# =============================================================================
# Flat session: parasitics
# =============================================================================

# The tile's SPEF is read for its instance. OpenSTA leaves a net that crosses
# the tile's boundary without parasitics when its driver or a load lies
# outside the SPEF, so those nets are read again at the top from a copy that
# ends each one at its wrapper register (or the clock port).
read_spef -path u_tile $spef_file

set boundary [dict create clk [list clk ""]]
dict for {register info} $registers {
  set outer [string map {/ :} [dict get $info outer]][expr {[dict get $info role] eq "launch" ? " O" : " I"}]
  dict set boundary [dict get $info port] [list [dict get $info net] $outer]
}

set boundary_file $work_dir/boundary_$suffix.spef
set in  [open $spef_file r]
set out [open $boundary_file w]

# header and name map
while {[gets $in line] >= 0 && $line ne "*NAME_MAP"} {
  puts $out [expr {[string match {\*DESIGN *} $line] ? "*DESIGN \"vpe_view_top\"" : $line}]
}
while {[gets $in line] >= 0 && ![string match {\*PORTS*} $line]} {
  if {[regexp {^(\*[0-9]+) (.+)$} $line -> index name]} { set names($index) $name }
}

# nets of the boundary, except ports that the tile never reads
set missing [dict keys $boundary]
while {[llength $missing] && [gets $in line] >= 0} {
  if {![regexp {^\*D_NET (\S+) (\S+)$} $line -> index total]} continue
  set port [expr {[info exists names($index)] ? $names($index) : $index}]
  if {![dict exists $boundary $port]} continue
  lassign [dict get $boundary $port] net outer
  set missing [lsearch -all -inline -not -exact $missing $port]

  # tile-scope node names to top-scope ones; nodes of other nets map to ""
  set own [dict create $port [expr {$outer eq "" ? $port : [lindex $outer 0]}]]
  set lines {}
  while {[gets $in line] >= 0 && $line ne "*END"} { lappend lines $line }
  foreach line $lines {
    if {[regexp {^\*I (\*[0-9]+):(\S+)} $line -> instance pin]} {
      dict set own $instance:$pin u_tile/$names($instance):$pin
    }
  }

  puts $out "*D_NET $net $total"
  foreach line $lines {
    set words [regexp -all -inline {\S+} $line]
    switch -glob -- $line {
      {\*P *} {
        puts $out [expr {$outer eq "" ? $line : "*I $outer"}]
      }
      {\*I *} {
        puts $out "*I [dict get $own [lindex $words 1]] [lrange $words 2 end]"
      }
      {[0-9]*} {
        set nodes {}
        foreach word [lrange $words 1 end-1] {
          if {[dict exists $own $word]} {
            lappend nodes [dict get $own $word]
          } elseif {[string match $index:* $word]} {
            lappend nodes $net:[string range $word [string length $index:] end]
          } else {
            lappend nodes ""
          }
        }
        # Coupling to other nets goes to ground, as read_spef does by default.
        set value [lindex $words end]
        set kept [lsearch -all -inline -not -exact $nodes ""]
        puts $out "[lindex $words 0] [join $kept] $value"
      }
      default {
        puts $out $line
      }
    }
  }
  puts $out "*END\n"
}
close $in
close $out
array unset names
read_spef $boundary_file

# =============================================================================
# Flat session: clock
# =============================================================================

# The tile's tree is propagated from its root buffers, which are the leaf
# loads of the clock port's net inside the tile. The wrapper registers stay
# ideal.
create_clock -name clk -period $period [get_ports clk]
set roots [lmap pin [get_pins -of_objects [get_nets u_tile/clk]] {get_full_name $pin}]
set_propagated_clock [get_pins [lsearch -all -inline -regexp $roots {^u_tile/[^/]+/}]]
set_clock_uncertainty -setup $setup_margin [get_clocks clk]
set_clock_uncertainty -hold  $hold_margin  [get_clocks clk]

# derates of the tile's constraints
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# mean clock arrival of the tile's registers, the macros left out as the
# tile's constraints do
set arrivals {}
set unclocked {}
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  if {![string match u_tile/* $name]} continue
  if {[get_property [get_cells -of_objects $pin] ref_name] eq "fakeram_256x64"} continue
  set early [get_property $pin arrival_min_rise]
  set late  [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($early) > 1e6 || abs($late) > 1e6} {
    lappend unclocked $name
    continue
  }
  lappend arrivals [expr {($early + $late) / 2.0}]
}
set latency [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set_clock_latency $latency [get_clocks clk]
puts [format "view_check %s: %d tile registers, mean clock arrival %.1f ps, %d more without a clock" \
        $corner [llength $arrivals] $latency [llength $unclocked]]

# =============================================================================
# Flat session: paths
# =============================================================================

report_parasitic_annotation -report_unannotated > $work_dir/annotation_$suffix.rpt
set unannotated {}
set partial {}
set driver ""
set section ""
foreach line [split [read [set channel [open $work_dir/annotation_$suffix.rpt]]] \n] {
  if {[string match "Found * partially unannotated drivers." $line]} { set section partial; continue }
  if {[string match "Found * unannotated drivers." $line]} { set section none; continue }
  if {$section eq "none" && [regexp {^ (\S+)$} $line -> pin]} { dict set unannotated $pin 1 }
  if {$section eq "partial" && [regexp {^ (\S+)$} $line -> driver]} continue
  if {$section eq "partial" && [regexp {^  (\S+)$} $line -> pin]} { dict set partial $driver,$pin 1 }
}
close $channel

# Nets of a path without parasitics. The top clock reaches the wrapper
# registers, and each launch register its buffer, through no wire, by
# construction.
proc bare_nets {end} {
  global unannotated partial
  set found {}
  foreach path [list [$end path] [$end target_clk_path]] {
    if {$path eq "NULL"} continue
    set pins [lreverse [lmap pin [$path pins] {get_full_name $pin}]]
    foreach from [lrange $pins 0 end-1] to [lrange $pins 1 end] {
      if {[regexp {^(launch|capture)_[^/]+/CLK$} $to]} continue
      if {[regexp {^launch_[^/]+/QN$} $from]} continue
      if {[dict exists $unannotated $from] || [dict exists $partial $from,$to]} {
        lappend found "$from -> $to"
      }
    }
  }
  return $found
}

set flat_report $work_dir/flat_$suffix.rpt
file delete $flat_report
set failures {}
dict for {register info} $registers {
  set role [dict get $info role]
  foreach side {max min} label {setup hold} {
    set end [worst_path $register $role $side]
    dict set flat $register $label [slack_of $end]
    if {$end eq ""} continue
    append_report $end $flat_report
    foreach net [bare_nets $end] {
      lappend failures "unannotated net on the $label path of $register: $net"
    }
  }
  set pin [expr {$role eq "launch" ? [get_pins $register/CLK] : [get_pins $register/D]}]
  set direction [expr {$role eq "launch" ? "-from" : "-to"}]
  foreach end [find_timing_paths $direction $pin -unconstrained -path_delay min_max -group_path_count 1] {
    if {[$end is_unconstrained]} { lappend failures "unconstrained path at $register ([get_full_name [$end pin]])" }
  }
}

# =============================================================================
# View session, started from the flat one
# =============================================================================

# The view session is a child of this one, because one session cannot link
# vpe_tile both as a netlist and as a Liberty cell.
set view_log $work_dir/view_$suffix.log
set ::env(VIEW_STEP)    view
set ::env(VIEW_LATENCY) $latency
if {[catch {exec sta -no_init -no_splash -exit -threads [sta::thread_count] $script_file > $view_log 2>@1}]} {
  puts "view_check $corner: FAIL, the view session stopped (see $view_log)"
  exit 1
}
set view {}
foreach line [split [string trim [read [set channel [open $work_dir/view_$suffix.slack]]]] \n] {
  lassign $line register setup hold
  dict set view $register [dict create setup $setup hold $hold]
}
close $channel

# =============================================================================
# Comparison
# =============================================================================

proc worse {a b} {
  if {$a eq ""} { return $b }
  if {$b eq ""} { return $a }
  return [expr {min($a, $b)}]
}

proc shown {value} {
  if {$value eq ""} { return [format %9s none] }
  return [format %9.1f $value]
}

set detail [open $work_dir/registers_$suffix.txt w]
puts $detail [format "%-34s %-13s %9s %9s %9s %9s" register group view_setup flat_setup view_hold flat_hold]
set worst {}
dict for {register info} $registers {
  set group [dict get $info group]
  foreach label {setup hold} {
    set view_slack [dict get $view $register $label]
    set flat_slack [dict get $flat $register $label]
    foreach run {view flat} slack [list $view_slack $flat_slack] {
      set key $group,$run,$label
      dict set worst $key [worse [expr {[dict exists $worst $key] ? [dict get $worst $key] : ""}] $slack]
    }
    if {($view_slack eq "") != ($flat_slack eq "")} {
      lappend failures "$label path at $register ([dict get $info port]) in one run only"
    }
    if {$view_slack ne "" && $flat_slack ne ""} {
      # most optimistic and most pessimistic register of the group
      set kinder [expr {$view_slack - $flat_slack}]
      foreach key [list $group,most,$label $group,least,$label] pick {max min} {
        set kept [expr {[dict exists $worst $key] ? [dict get $worst $key] : $kinder}]
        dict set worst $key [tcl::mathfunc::$pick $kinder $kept]
      }
      if {$kinder > $optimism_limit} {
        lappend failures [format "view is %.1f ps kinder on %s at %s (%s): view %.1f ps, flat %.1f ps" \
                            $kinder $label $register [dict get $info port] $view_slack $flat_slack]
      }
    }
  }
  set view_hold [dict get $view $register hold]
  set flat_hold [dict get $flat $register hold]
  if {$view_hold ne "" && $flat_hold ne "" && $flat_hold < $hold_watch && $view_hold > $flat_hold + $hold_tolerance} {
    lappend failures [format "view hides a hold miss at %s (%s): view %.1f ps, flat %.1f ps" \
                        $register [dict get $info port] $view_hold $flat_hold]
  }
  puts $detail [format "%-34s %-13s %s %s %s %s" $register $group \
                  [shown [dict get $view $register setup]] [shown [dict get $flat $register setup]] \
                  [shown $view_hold] [shown $flat_hold]]
}
close $detail

proc lookup {key} {
  global worst
  return [expr {[dict exists $worst $key] ? [dict get $worst $key] : ""}]
}

proc signed {value} {
  if {$value eq ""} { return [format %7s -] }
  return [format %+7.1f $value]
}

puts ""
puts [format "view_check %s: slack in ps; view minus flat over the group's registers, most and least" $corner]
puts [format "%-13s %9s %9s %7s %7s   %9s %9s %7s %7s" group view_setup flat_setup most least view_hold flat_hold most least]
foreach group $groups {
  set row {}
  foreach label {setup hold} {
    set view_slack [lookup $group,view,$label]
    set flat_slack [lookup $group,flat,$label]
    lappend row "[shown $view_slack] [shown $flat_slack] [signed [lookup $group,most,$label]] [signed [lookup $group,least,$label]]"
    if {$view_slack eq "" || $flat_slack eq ""} { lappend failures "no $label path in port group $group" }
  }
  puts [format "%-13s %s   %s" $group {*}$row]
}
puts ""
foreach port $missing {
  puts "note  tile port $port has no net in the tile's SPEF, so its register has no path"
}

if {[llength $failures]} {
  foreach failure [lsort -unique $failures] { puts "FAIL  $failure" }
  puts "view_check $corner: FAIL, [llength [lsort -unique $failures]] findings in [expr {[clock seconds] - $started}] s"
  exit 1
}
puts "view_check $corner: PASS in [expr {[clock seconds] - $started}] s"
