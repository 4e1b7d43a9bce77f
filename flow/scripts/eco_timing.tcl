source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# PARASITICS
# The routed wires are extracted once, and each corner reads the same SPEF
# because the kit's extraction rules have a single corner.
set eco_spef $::env(RESULTS_DIR)/5_4_eco_before.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $eco_spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $eco_spef
}

proc report_slack {label} {
  puts [format "eco: %s setup %.1f ps (%d endpoints), hold %.1f ps (%d endpoints)" $label \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [sta::endpoint_violation_count max] \
    [expr {[sta::worst_slack_cmd min] * 1e12}] [sta::endpoint_violation_count min]]
}
report_slack "routed"

# STATE BEFORE REPAIR
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# REPAIR
remove_fillers
global_route -start_incremental
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
repair_timing_helper -setup
repair_timing_helper -hold
detailed_placement
check_placement -verbose

# CHANGED NETS
# A net is rerouted when one of its instances is new, resized or moved. Its
# detailed wires go, so that the router lays it again along the new guides.
set changed_nets [dict create]
set changed_insts 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  incr changed_insts
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed_nets [$net getName] $net
    }
  }
}
set removed_insts 0
dict for {name state} $before {
  if {[$block findInst $name] eq "NULL"} {
    incr removed_insts
  }
}
dict for {name net} $changed_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: $changed_insts instances added, resized or moved, $removed_insts removed, [dict size $changed_nets] nets to reroute"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# DETAILED ROUTE
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1
if {[repair_antennas]} {
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1
}
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# RESULT
extract_parasitics -ext_model_file $::env(RCX_RULES)
report_slack "after ECO"
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
