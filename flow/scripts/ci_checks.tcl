# =============================================================================
# ci_checks.tcl : constraints, macros and supplies after global placement
# =============================================================================

source [file join [file dirname [info script]] setup.tcl]

set failures 0
proc fail {text} {
  global failures
  incr failures
  puts "FAIL  $text"
}

# =============================================================================
# Constraints
# =============================================================================

# Every warning that the constraints raise while they are read counts, so a
# pattern that matches nothing fails here.
read_db $pnr_dir/3_gpl.odb
utl::teeStringBegin
design_settings
set sdc_log [utl::teeStringEnd]
set unmatched [regexp -all -inline {\[WARNING STA-\d+\][^\n]*} $sdc_log]
foreach line $unmatched {
  fail "constraint: $line"
}
if {![llength $unmatched]} {
  puts "ok    the constraints read without a warning"
}

estimate_parasitics -placement
utl::teeStringBegin
check_setup -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set setup_log [utl::teeStringEnd]
if {[regexp {There (?:is|are) (\d+) unconstrained endpoints?} $setup_log -> count]} {
  fail "$count unconstrained endpoints"
} elseif {[string trim $setup_log] ne ""} {
  fail "check_setup: [string trim $setup_log]"
} else {
  puts "ok    check_setup is clean"
}

# =============================================================================
# Macros
# =============================================================================

set block [ord::get_db_block]
set core  [$block getCoreArea]
set grid  [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name leaves the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    fail "macro $name is off the manufacturing grid"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is not fixed"
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set second [$other getBBox]
    if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] &&
        [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
      fail "macro $name overlaps [$other getName]"
    }
  }
}
puts "ok    [llength $macros] macros checked"

# =============================================================================
# Supplies
# =============================================================================

set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr loose
      if {$loose <= 5} { fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected" }
    }
  }
}
if {!$loose} {
  puts "ok    every supply pin is on its net"
}

foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    fail "grid $net: $message"
  }
}

# =============================================================================
# Verdict
# =============================================================================

if {$failures} {
  puts "ci_checks: $failures failures"
  exit 1
}
puts "ci_checks: passed"
