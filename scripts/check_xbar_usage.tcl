set limit 85.0
set signal_layers {M2 M3 M4 M5 M6 M7}

# A check that cannot read its input fails.
foreach name {CHECK_ODB FLOW_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL  input  $name is not set"
    exit 1
  }
}
if {![file exists $::env(CHECK_ODB)]} {
  puts "FAIL  input  no database $::env(CHECK_ODB)"
  exit 1
}
read_db $::env(CHECK_ODB)
source $::env(FLOW_DIR)/scripts/regions.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set scale [expr {double([$block getDbUnitsPerMicron])}]

# ROUTER'S GCELL USAGE
# global_route keeps each gcell's capacity and usage per layer in the
# database, so the figures are the router's own.
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  puts "FAIL  input  no global-route grid in $::env(CHECK_ODB)"
  exit 1
}
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set die [$block getDieArea]
lappend grid_x [$die xMax]
lappend grid_y [$die yMax]

# CROSSBAR REGION
if {[catch {uge::outline} outline]} {
  puts "FAIL  input  $outline"
  exit 1
}
lassign [uge::crossbar_region $outline] x1 y1 x2 y2
puts [format "Crossbar region: x %.2f to %.2f um, y %.2f to %.2f um" $x1 $x2 $y1 $y2]

# Gcells whose centre lies inside the region
set columns {}
for {set i 0} {$i < [llength $grid_x] - 1} {incr i} {
  set centre [expr {([lindex $grid_x $i] + [lindex $grid_x [expr {$i + 1}]]) / (2.0 * $scale)}]
  if {$centre >= $x1 && $centre <= $x2} {
    lappend columns $i
  }
}
set rows {}
for {set j 0} {$j < [llength $grid_y] - 1} {incr j} {
  set centre [expr {([lindex $grid_y $j] + [lindex $grid_y [expr {$j + 1}]]) / (2.0 * $scale)}]
  if {$centre >= $y1 && $centre <= $y2} {
    lappend rows $j
  }
}
if {[llength $columns] == 0 || [llength $rows] == 0} {
  puts "FAIL  input  no gcell inside the crossbar region"
  exit 1
}
puts "Gcells in the region: [llength $columns] x [llength $rows]"

# USAGE PER LAYER
# A track counts as used when the router saw it taken by a wire, an
# obstruction, a supply shape or its own layer reserve, as in its congestion
# map. This is stricter than the demand over free tracks in its final report.
set failures 0
puts "Usage counts every track taken by wires, obstructions, supply shapes or the router's layer reserve."
puts [format "      %-6s %10s %10s %8s %12s" layer capacity usage "usage %" "hottest %"]
foreach name $signal_layers {
  set layer [$tech findLayer $name]
  set capacity 0.0
  set usage 0.0
  set hottest 0.0
  foreach i $columns {
    foreach j $rows {
      set cell_capacity [$grid getCapacity $layer $i $j]
      set cell_usage [$grid getUsage $layer $i $j]
      set capacity [expr {$capacity + $cell_capacity}]
      set usage [expr {$usage + $cell_usage}]
      if {$cell_capacity > 0} {
        set hottest [expr {max($hottest, 100.0 * $cell_usage / $cell_capacity)}]
      }
    }
  }
  if {$capacity <= 0} {
    puts [format "FAIL  %-6s no routing capacity recorded" $name]
    incr failures
    continue
  }
  set percent [expr {100.0 * $usage / $capacity}]
  set verdict [expr {$percent < $limit ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    incr failures
  }
  puts [format "%-5s %-6s %10.0f %10.0f %8.1f %12.1f" $verdict $name $capacity $usage $percent $hottest]
}

if {$failures > 0} {
  puts "check_xbar_usage: $failures layers at or above $limit% or unreadable"
  exit 1
}
puts "check_xbar_usage: every signal layer under $limit% in the crossbar region"
exit 0
