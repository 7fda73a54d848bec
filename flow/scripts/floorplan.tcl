# =============================================================================
# floorplan.tcl : die, rows, macro rows and bank channels
# =============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram_256x64.lef

read_verilog $synth_dir/vpe_tile.v
link_design vpe_tile

set block [ord::get_db_block]

# =============================================================================
# Die and core
# =============================================================================

set cell_area  0.0
set macro_area 0.0
set macros     {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {[llength $macros] != 16} {
  error "floorplan: found [llength $macros] macros, expected 16"
}

# The core holds 8m + 4 rows, so that a macro flush with the top edge in MX
# has its M4 pins on tracks, as one flush with the bottom edge in R0 has. The
# nearest such count keeps the utilization within 1% of the target.
set start_utilization 0.48
set row_height        0.27
set core_margin       2.16
set side   [expr {sqrt(($cell_area + $macro_area) / $start_utilization)}]
set rows   [expr {8 * int(round(($side / $row_height - 4) / 8.0)) + 4}]

# A speed grade keeps the outline of release 1.0, whatever its cell area.
if {[info exists ::floorplan_rows]} {
  set rows $::floorplan_rows
}
set core   [expr {$rows * $row_height}]
set die    [expr {$core + 2 * $core_margin}]

initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $die $die] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core}] [expr {$core_margin + $core}]]
source $platform_dir/openRoad/make_tracks.tcl
design_settings

# The starting utilization stays with the database for the floorplan check.
set utilization [expr {($cell_area + $macro_area) / ($core * $core)}]
odb::dbDoubleProperty_create [ord::get_db_block] start_utilization $utilization

utl::report "cell area [format %.1f $cell_area] um2, macro area [format %.1f $macro_area] um2"
utl::report "core [format %.2f $core] um square ($rows rows), die [format %.2f $die] um"
utl::report "starting utilization [format %.1f [expr {100 * $utilization}]] percent"

# =============================================================================
# Macro rows
# =============================================================================

# Banks 0 to 3 fill the north row and banks 4 to 7 the south row, from the
# west edge. In each bank the low macro is mirrored with its pins east, the
# high macro faces it across the channel, and both turn their control pins
# (clk, ce_in, we_in, at the top of the R0 view) to the band between the rows.
# Widths are counted in sites, so every macro edge lands on the site grid.
set site_width     0.054
set macro_height   42.0
set macro_sites    [expr {int(ceil(16.72 / $site_width))}]
set channel_sites  [expr {int(round(12.0 / $site_width))}]
set bank_sites     [expr {2 * $macro_sites + $channel_sites}]
set core_sites     [expr {int(round($core / $site_width))}]
set slack_sites    [expr {$core_sites - 4 * $bank_sites}]
if {$slack_sites < 0} {
  error "floorplan: four banks need [expr {4 * $bank_sites}] sites and the core has $core_sites"
}

# What the banks leave of a row goes to its east end, where the east strip
# can use it, unless it is too narrow to get taps. Then it widens the channels.
if {$slack_sites * $site_width < 15.0} {
  set channel_sites [expr {$channel_sites + $slack_sites / 4}]
  set bank_sites    [expr {2 * $macro_sites + $channel_sites}]
}

set core_left   $core_margin
set core_bottom $core_margin
set core_top    [expr {$core_margin + $core}]

foreach inst $macros {
  set name [$inst getName]
  if {![regexp {u_bank(\d+)\W+u_sram_(lo|hi)} $name -> bank half]} {
    error "floorplan: macro $name is not in a bank"
  }
  set sites [expr {($bank % 4) * $bank_sites}]
  if {$half eq "hi"} {
    incr sites [expr {$macro_sites + $channel_sites}]
  }
  set x [expr {$core_left + $sites * $site_width}]
  if {$bank < 4} {
    set y [expr {$core_top - $macro_height}]
    set orient [expr {$half eq "lo" ? "R180" : "MX"}]
  } else {
    set y $core_bottom
    set orient [expr {$half eq "lo" ? "MY" : "R0"}]
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  set channel_edge($bank,$half) [expr {$half eq "lo" ? $x + 16.72 : $x}]
}
set channel_width [expr {$channel_sites * $site_width}]
utl::report "bank channels [format %.3f $channel_width] um, east end of the macro rows [format %.3f [expr {($core_sites - 4 * $bank_sites) * $site_width}]] um"

# =============================================================================
# Rows, halos and taps
# =============================================================================

set halo_x 0.5
set halo_y 1.0
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master  TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo_x -halo_width_y $halo_y

# =============================================================================
# Bank channels
# =============================================================================

# A soft blockage keeps global placement out of each channel. The bank input
# registers are moved in after global placement, and the legalizer and later
# repair and hold buffers may still use the channel.
foreach bank {0 1 2 3 4 5 6 7} {
  set left  [expr {$channel_edge($bank,lo) + $halo_x}]
  set right [expr {$channel_edge($bank,hi) - $halo_x}]
  if {$bank < 4} {
    set bottom [expr {$core_top - $macro_height}]
    set top    $core_top
  } else {
    set bottom $core_bottom
    set top    [expr {$core_bottom + $macro_height}]
  }
  create_blockage -region [list $left $bottom $right $top] -soft
}

# =============================================================================
# Tie cells
# =============================================================================

repair_tie_fanout -separation 0 [get_lib_pins */TIELOx1_ASAP7_75t_L/L]
repair_tie_fanout -separation 0 [get_lib_pins */TIEHIx1_ASAP7_75t_L/H]

save_design 2_floorplan.odb
