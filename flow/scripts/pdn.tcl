# =============================================================================
# pdn.tcl : power grid from M1 rails to M9 supply straps
# =============================================================================

source [file join [file dirname [info script]] setup.tcl]
load_design 2_pins.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# =============================================================================
# Core grid
# =============================================================================

set core        [ord::dbu_to_microns [[[ord::get_db_block] getCoreArea] dy]]
set macro_rows  42.0

define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.512 -pitch 10.8 -offset 1.0

# The chip's bumps stand 50 um apart for each rail, and the tile side is not
# a whole number of pitches, so every tile of a row sees the array at another
# offset. M9 straps of each net repeat every 10.8 um, so a 16 um pad covers a
# whole strap of its own net wherever it falls. Both rails are interleaved
# alike, half a pitch apart.
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 3.4 -pitch 10.8 -offset 2.0

# M8 runs east to west. The macro rows draw about three times the band's
# current density, so M8 is twice as dense over them.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 2.0 -number_of_straps 8
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.8 -pitch 10.8 \
  -offset [expr {$macro_rows + 5.0}] -number_of_straps [expr {int(($core - 2 * $macro_rows - 10.0) / 10.8) + 1}]
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 \
  -offset [expr {$core - $macro_rows + 2.0}] -number_of_straps 8

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M7 M8}

# Default V6 arrays under wide straps break the 45 nm cut spacing, and default
# V8 arrays break the M9 wire rules, so both get a wider cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# =============================================================================
# Macro grid
# =============================================================================

# M5 straps cross every macro's M4 supply pins and meet M6 straps above them.
# M7 is twice as dense over the macros as over the band. M8 and M9 stay in the
# core grid, since macro straps on them would split the core mesh.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells fakeram_256x64 \
  -orient {R0 MX MY R180} -halo {0.5 1.0 0.5 1.0}

add_pdn_stripe -grid macros -layer M5 -width 0.12  -spacing 0.072 -pitch 2.7  -offset 0.6
add_pdn_stripe -grid macros -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7  -offset 0.6
add_pdn_stripe -grid macros -layer M7 -width 0.544 -spacing 0.512 -pitch 5.4  -offset 1.0

add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M7 M8}
add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch 0.078

pdngen

# =============================================================================
# Check
# =============================================================================

# Cells are not placed yet, so only the grid itself is checked here. A failed
# check leaves its database for inspection under another name.
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    save_design 2_pdn_failed.odb
    error $message
  }
}

save_design 2_pdn.odb
