# Bad input for scripts/check_port_cells.tcl: the placed database with the port
# buffer of grp_ready moved 60 um west and 60 um south of its pin, as R10's
# placement left it about 130 um away.
read_db $::env(GOOD_ODB)
set block [ord::get_db_block]
set bterm [$block findBTerm grp_ready]
if {$bterm eq "NULL" || [$bterm getNet] eq "NULL" || [llength [[$bterm getNet] getITerms]] != 1} {
  error "grp_ready has no single port cell in $::env(GOOD_ODB)"
}
set inst [[lindex [[$bterm getNet] getITerms] 0] getInst]
set scale [$block getDbUnitsPerMicron]
lassign [$inst getLocation] x y
$inst setLocation [expr {$x - 60 * $scale}] [expr {$y - 60 * $scale}]
write_db $::env(BAD_ODB)
