# Usage: ODB=... OUT=... openroad -exit scripts/report_timing.tcl
set platform $::env(FLOW_HOME)/platforms/asap7
read_db $::env(ODB)

# SLOW CORNER LIBRARIES
foreach file [lsort [glob $platform/lib/NLDM/*_SS_*.lib*]] {
  if {[regexp {_(AO|OA|SIMPLE|INVBUF|SEQ)_(L|R|SL)VT_SS_nldm_2} $file]} {
    read_liberty $file
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
source $platform/setRC.tcl

# CONSTRAINTS
# After the tree the SDC propagates the clocks and follows their arrival.
if {[info exists ::env(CLOCK_TREE_BUILT)]} {
  set ::clock_tree_built 1
}
set ::env(BLOCK_SDC_FILE) [file normalize flow/constraints/barometer_uge.sdc]
source flow/constraints/barometer_uge.sdc
if {[llength [get_nets -quiet -hierarchical *]] > 0} {
  estimate_parasitics -placement
}

set report [open $::env(OUT) w]
puts $report "database $::env(ODB)"
puts $report "worst setup slack [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps"
puts $report "total negative setup slack [format %.1f [expr {[sta::total_negative_slack_cmd max] * 1e12}]] ps"
puts $report "setup endpoints violated [sta::endpoint_violation_count max]"
puts $report "worst hold slack [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]] ps"
puts $report "hold endpoints violated [sta::endpoint_violation_count min]"
close $report
report_checks -path_delay max -group_path_count 20 -format end >> $::env(OUT)
report_checks -path_delay max -fields {fanout cap slew} -digits 1 >> $::env(OUT)
