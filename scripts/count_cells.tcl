# =============================================================================
# count_cells.tcl : placed cell and macro counts by kind
# =============================================================================

set project_dir [file normalize [file join [file dirname [info script]] ..]]
set odb_file $project_dir/build/pnr/6_final.odb
if {[info exists ::env(CHECK_ODB)]} {
  set odb_file [file normalize $::env(CHECK_ODB)]
}
read_db $odb_file
set block [ord::get_db_block]

# Each cell falls in the first kind whose master pattern it matches.
set kinds {
  macros         {fakeram_*}
  taps           {TAPCELL*}
  fill           {FILLER* DECAP*}
  spares         {}
  scan_flops     {SDFH*}
  other_flops    {DFF* SDFL*}
  clock_gates    {ICG*}
  tie_cells      {TIE*}
  buffers        {BUF* HB*}
  inverters      {INV*}
  logic          {*}
}
foreach {kind patterns} $kinds {
  set count($kind) 0
  set area($kind) 0.0
}
foreach flavour {L R SL} {
  set vt_count($flavour) 0
}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set cell_area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  set found ""
  if {[string match spare_* [$inst getName]]} {
    set found spares
  } else {
    foreach {kind patterns} $kinds {
      foreach pattern $patterns {
        if {[string match $pattern $name]} {
          set found $kind
          break
        }
      }
      if {$found ne ""} break
    }
  }
  incr count($found)
  set area($found) [expr {$area($found) + $cell_area}]
  if {$found ni {macros taps fill} && [regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} {
    incr vt_count($flavour)
  }
}

set cells 0
set cell_area 0.0
foreach {kind patterns} $kinds {
  if {$kind in {macros taps fill}} continue
  incr cells $count($kind)
  set cell_area [expr {$cell_area + $area($kind)}]
}

puts "count_cells: $odb_file"
puts [format "%-14s %8s %12s" kind count "area um2"]
foreach {kind patterns} $kinds {
  puts [format "%-14s %8d %12.1f" $kind $count($kind) $area($kind)]
}
puts [format "%-14s %8d %12.1f" "cells" $cells $cell_area]
foreach {flavour label} {L LVT R RVT SL SLVT} {
  puts [format "%-14s %8d %11.1f%%" $label $vt_count($flavour) [expr {100.0 * $vt_count($flavour) / max($cells, 1)}]]
}

# =============================================================================
# Judgement
# =============================================================================

# The planned size is about 75,000 placed cells after the tree and hold
# repair, and the specification's ceiling is 100,000. A count more than 20%
# off the plan means the plan must be corrected.
set planned     75000
set macros_need 16
set slvt_share  [expr {100.0 * $vt_count(SL) / max($cells, 1)}]

set misses 0
proc judge {ok text} {
  global misses
  if {$ok} {
    puts "ok    $text"
  } else {
    incr misses
    puts "MISS  $text"
  }
}

judge [expr {$count(macros) == $macros_need}] "$count(macros) macros, $macros_need planned"
judge [expr {abs($cells - $planned) <= 0.2 * $planned && $cells <= 100000}] \
  "$cells placed cells, planned $planned within 20% and at most 100,000"
judge [expr {$slvt_share <= 25.0}] [format "SLVT %.1f%% of cells, at most 25%%" $slvt_share]

if {$misses} {
  puts "count_cells: FAIL, $misses misses"
  exit 1
}
puts "count_cells: PASS"
