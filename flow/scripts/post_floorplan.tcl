source $::env(FLOW_DIR)/scripts/regions.tcl

set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]

# NOTCH KEEP-OUT
# The notch belongs to the transmit beamformer: no cell, wire or pin of ours.
lassign [uge::notch [uge::outline]] x1 y1 x2 y2
create_blockage -region [list $x1 $y1 $x2 $y2]
set box [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $scale)}}]
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    odb::dbObstruction_create $block $layer {*}$box
  }
}

# SCAN REPLACEMENT
set scan_swap $::env(FLOW_DIR)/scripts/scan_swap.tcl
source $scan_swap
