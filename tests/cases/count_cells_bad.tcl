# =============================================================================
# count_cells_bad.tcl : a placed tile with a lost macro and too much SLVT
# =============================================================================

# Reads CHECK_ODB, removes one SRAM macro and moves every combinational cell
# to SLVT, and writes BAD_ODB. The cell count check must fail on it.

read_db $::env(CHECK_ODB)
set db    [ord::get_db]
set block [ord::get_db_block]

set removed 0
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    if {!$removed} {
      odb::dbInst_destroy $inst
      set removed 1
    }
    continue
  }
  if {![$inst isDoNotTouch] && [regexp {^(AND|OR|NAND|NOR|AO|OA|AOI|OAI|XOR|XNOR|INV|BUF)\S*_ASAP7_75t_[LR]$} $name]} {
    set slvt [$db findMaster [regsub {_[LR]$} $name _SL]]
    if {$slvt ne "NULL"} {
      $inst swapMaster $slvt
      incr swapped
    }
  }
}
puts "count_cells_bad: removed $removed macro, moved $swapped cells to SLVT"
write_db $::env(BAD_ODB)
