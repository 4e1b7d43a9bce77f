source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco_clock.odb 5_1_grt.sdc
source [file dirname [info script]]/eco_util.tcl
set_propagated_clock [all_clocks]

# PARASITICS
# The clock step extracted the routed database, and its swaps left every wire
# in place.
set spef $::env(RESULTS_DIR)/5_4_eco.spef
read_parasitics $spef
set slacks_before [report_slack "routed, clock trimmed"]

# SETUP
# Setup is repaired by Vt swap alone, on data cells, which leaves every wire
# as routed.
set masters [cell_masters]
start_swaps
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
repair_timing -setup -sequence vt_swap -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
set swaps [check_swaps $masters]
foreach swap $swaps {
  lassign $swap name before after
  foreach iterm [[[ord::get_db_block] findInst $name] getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      error "eco: setup repair swapped clock cell $name"
    }
  }
  puts "eco: $name from $before to $after"
}
puts "eco: [llength $swaps] data cells swapped to another Vt"

# RESULT
# The resizer estimates the nets of each cell that it swaps, so the SPEF is
# read again before timing is judged. Hold is not repaired here, since that
# would need new wires, and a corner that fails after the ECO must not fail by
# more than before it.
read_parasitics $spef
set slacks_after [report_slack "after Vt swap"]
foreach {corner setup hold} $slacks_before {corner_after setup_after hold_after} $slacks_after {
  if {($setup_after < 0 && $setup_after < $setup) || ($hold_after < 0 && $hold_after < $hold)} {
    error "eco: $corner timing is worse after the ECO"
  }
}
write_db $::env(RESULTS_DIR)/5_4_eco.odb
