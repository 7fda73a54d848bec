# =============================================================================
# scan.tcl : scan flops and test enables
# =============================================================================

source [file join [file dirname [info script]] setup.tcl]
load_design 2_pdn.odb

set db    [ord::get_db]
set block [ord::get_db_block]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

# =============================================================================
# Scan flops
# =============================================================================

# SDFH has the pins of DFFHQN plus SE and SI, so the master cannot be swapped
# in place. Each flop is rebuilt under its own name with the same nets, and
# SE goes to scan_en. SI stays open until the chains are stitched
# by location after global placement.
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} continue

  set name  [$inst getName]
  foreach pin {CLK D QN} {
    set net($pin) [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_${vt}]
  set flop [odb::dbInst_create $block $scan_master $name]
  foreach pin {CLK D QN} {
    if {$net($pin) ne "NULL"} {
      [$flop findITerm $pin] connect $net($pin)
    }
  }
  [$flop findITerm SE] connect $scan_enable
  incr swapped
}
utl::report "scan: $swapped flops swapped to SDFH"

# =============================================================================
# Clock gates
# =============================================================================

set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set enable [$inst findITerm SE]
  if {[$enable getNet] ne $scan_enable} {
    $enable disconnect
    $enable connect $scan_enable
  }
  incr gates
}
utl::report "scan: $gates clock gates take SE from scan_en"

# =============================================================================
# Check
# =============================================================================

set left 0
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]]} {
    incr left
  }
}
if {$left} {
  error "scan: $left flops have no scan twin"
}

global_connect
save_design 3_scan.odb
