source $::env(FLOW_DIR)/scripts/regions.tcl

set block [ord::get_db_block]
set db [ord::get_db]

# STANDARD-CELL AREA AFTER SCAN REPLACEMENT
# Each plain flip-flop is counted at the area of its SDFH/SDFL twin, because
# the scan swap runs after the outline exists.
set scale [$block getDbUnitsPerMicron]
set netlist_area 0.0
set scan_growth 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK"} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($scale * $scale)}]
  set netlist_area [expr {$netlist_area + $area}]
  if {[regexp {^DFF([HL])QN?(x\d+)_(.*)$} [$master getName] -> edge drive suffix]} {
    set twin [$db findMaster "SDF${edge}${drive}_$suffix"]
    if {$twin ne "NULL"} {
      set twin_area [expr {[$twin getWidth] * [$twin getHeight] / double($scale * $scale)}]
      set scan_growth [expr {$scan_growth + $twin_area - $area}]
    }
  }
}
set netlist_area [expr {$netlist_area + $scan_growth}]

if {[env_var_exists_and_non_empty A_STD]} {
  set a_std $::env(A_STD)
  set area_source [format "A_STD, netlist %.1f um2" $netlist_area]
} else {
  set a_std $netlist_area
  set area_source [format "netlist, %.1f um2 of it for scan" $scan_growth]
}

# Kept in the database for the floorplan check
odb::dbDoubleProperty_create $block uge_a_std $a_std
odb::dbDoubleProperty_create $block uge_a_std_netlist $netlist_area

# L-SHAPED OUTLINE
# The die and the core are true L polygons: initialize_floorplan builds rows
# only inside the L, and tapcell and pdngen follow the rows and the core
# polygon, so no cell or strap is made in the notch. The global router still
# works on the bounding box, so the notch also gets hard blockages (see
# post_floorplan.tcl).
set outline [uge::outline_from_area $a_std]
lassign [uge::outline_polygons $outline] die core
set ::env(DIE_AREA) $die
set ::env(CORE_AREA) $core

set half_height [expr {[dict get $outline core_height] / 2.0}]
puts [format "Outline: A_std %.1f um2 (%s), L core %.1f um2 (target %.1f)" \
  $a_std $area_source [uge::core_area $outline] [dict get $outline target_area]]
puts [format "Outline: core box %.3f x %.3f um, notch %.3f x %.3f um, die %.3f x %.3f um" \
  [dict get $outline core_width] [dict get $outline core_height] \
  [dict get $outline notch_width] [dict get $outline notch_height] \
  [dict get $outline die_width] [dict get $outline die_height]]
if {$half_height < $uge::east_arm_min_half_height} {
  utl::warn FLW 902 [format "H/2 is %.2f um, below the %.1f um that a standing macro needs in the east arm." \
    $half_height $uge::east_arm_min_half_height]
}
