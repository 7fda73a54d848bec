# =============================================================================
# clock_late_sram.tcl : bank 0 macros clocked from their registers' leaf
# =============================================================================

# Reads CHECK_ODB, moves the input of bank 0's SRAM clock buffer onto the
# leaf net of a bank 0 input register, and writes BAD_ODB. The macros then
# lag their registers, and the clock report must fail on it.

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

set buffer [$block findInst u_memory.u_store.u_bank0_sram_clock_buffer]
set register [$block findInst {u_memory.u_store.u_bank0.enable_q$_SDFF_PN0_}]
if {$buffer eq "NULL" || $register eq "NULL"} {
  error "clock_late_sram: bank 0 clock buffer or enable register not found"
}

set input [$buffer findITerm A]
set old_net [$input getNet]
set leaf [[$register findITerm CLK] getNet]
$input disconnect
$input connect $leaf

# wires of both nets no longer match their pins
foreach net [list $old_net $leaf] {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "clock_late_sram: [$buffer getName] moved from [$old_net getName] to [$leaf getName]"
write_db $::env(BAD_ODB)
