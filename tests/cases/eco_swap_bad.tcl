# Usage: ODB=... openroad -no_init -no_splash -exit tests/cases/eco_swap_bad.tcl
source [file dirname [info script]]/../../flow/scripts/eco_util.tcl
read_db $::env(ODB)
set block [ord::get_db_block]

proc first_inst {master_name} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      return $inst
    }
  }
  error "no $master_name in the database"
}

# A Vt swap passes, and a swap to another drive strength must not.
set masters [cell_masters]
set vt_cell [first_inst BUFx2_ASAP7_75t_R]
$vt_cell swapMaster [[ord::get_db] findMaster BUFx2_ASAP7_75t_SL]
set swaps [check_swaps $masters]
if {[llength $swaps] != 1} {
  puts "FAIL eco swap check: a Vt swap gave [llength $swaps] swaps, not 1"
  exit 1
}
puts "PASS eco swap check: takes [lindex $swaps 0]"

set size_cell [first_inst BUFx2_ASAP7_75t_L]
$size_cell swapMaster [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
if {![catch {check_swaps $masters} message]} {
  puts "FAIL eco swap check: passed [$size_cell getName] from BUFx2 to BUFx4"
  exit 1
}
if {![string match "*whose outline or pins differ" $message]} {
  puts "FAIL eco swap check: $message"
  exit 1
}
puts "PASS eco swap check: refuses [$size_cell getName] from BUFx2 to BUFx4"

# A net that loses its wire must be found.
set lengths [wire_lengths]
set net [[[first_inst BUFx2_ASAP7_75t_L] findITerm Y] getNet]
odb::dbWire_destroy [$net getWire]
if {![catch {check_wires $lengths} message]} {
  puts "FAIL eco wire check: passed [$net getName] without its wire"
  exit 1
}
if {![string match "*lost or changed their wires*" $message]} {
  puts "FAIL eco wire check: $message"
  exit 1
}
puts "PASS eco wire check: finds [$net getName] without its wire"
