# Bad input for scripts/check_xbar_usage.tcl: an empty L of the usual size
# whose global-route grid is 50% used everywhere and 95% used on M4.
read_lef $::env(TECH_LEF)
set def [file join [file dirname $::env(BAD_ODB)] xbar_crowded.def]
set out [open $def w]
puts $out "VERSION 5.8 ;
DIVIDERCHAR \"/\" ;
BUSBITCHARS \"\[\]\" ;
DESIGN barometer_uge ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 288576 0 ) ( 288576 93960 ) ( 159840 93960 ) ( 159840 183600 ) ( 0 183600 ) ;
END DESIGN"
close $out
read_def $def

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set step 570
set grid [odb::dbGCellGrid_create $block]
$grid addGridPatternX 0 [expr {288576 / $step}] $step
$grid addGridPatternY 0 [expr {183600 / $step}] $step
foreach name {M2 M3 M4 M5 M6 M7} {
  set layer [$tech findLayer $name]
  set used [expr {$name eq "M4" ? 19 : 10}]
  for {set i 0} {$i < 288576 / $step} {incr i} {
    for {set j 0} {$j < 183600 / $step} {incr j} {
      $grid setCapacity $layer $i $j 20
      $grid setUsage $layer $i $j $used
    }
  }
}
write_db $::env(BAD_ODB)
