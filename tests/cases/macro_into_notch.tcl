# Bad input for scripts/check_floorplan.tcl: the placed database with bank 3
# moved from the upper arm into the notch.
read_db $::env(GOOD_ODB)
set block [ord::get_db_block]
set moved ""
foreach inst [$block getInsts] {
  if {[regexp {gen_bank\\?\[3\\?\]} [$inst getName]] && [[$inst getMaster] getName] eq "fakeram_256x128"} {
    set moved $inst
  }
}
if {$moved eq ""} {
  error "no bank 3 macro in $::env(GOOD_ODB)"
}
set die [$block getDieArea]
$moved setPlacementStatus PLACED
$moved setLocation [expr {[$die xMax] - 40000}] [expr {[$die yMax] - 90000}]
$moved setPlacementStatus FIRM
write_db $::env(BAD_ODB)
