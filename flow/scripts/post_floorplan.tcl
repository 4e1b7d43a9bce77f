source $::env(FLOW_DIR)/scripts/regions.tcl

set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]

# NOTCH KEEP-OUT
# The notch belongs to the transmit beamformer: no cell, wire or pin of ours.
lassign [uge::notch [uge::outline]] x1 y1 x2 y2
create_blockage -region [list $x1 $y1 $x2 $y2]
set box [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $scale)}}]

# The notch's west edge lies 27 nm beyond the last M3 track and 84 nm beyond the
# last M5 track. A wire fits on either track but a via does not: VIA23 leaves its M2
# pad 13 nm from the notch (18 nm rule) and VIA45 its M4 pad 61 nm (72 nm wide-metal
# rule), and the detailed router kept placing such vias (R07). The M3 and M5
# obstructions therefore start one pitch further west.
set west_pullback {M3 0.036 M5 0.048}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  lassign $box west south east north
  if {[dict exists $west_pullback [$layer getName]]} {
    set west [expr {$west - round([dict get $west_pullback [$layer getName]] * $scale)}]
  }
  odb::dbObstruction_create $block $layer $west $south $east $north
}

# SCAN REPLACEMENT
set scan_swap $::env(FLOW_DIR)/scripts/scan_swap.tcl
source $scan_swap
