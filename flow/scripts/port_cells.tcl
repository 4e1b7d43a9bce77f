# PORT CELLS AT THEIR PINS
# The flow puts a buffer on every signal port before global placement, and the
# placer then pulls it towards its loads: R10 left the grp_ready and grp_last
# buffers 131 and 138 um inside the block. The wire between pin and buffer is then
# inside the block, where a Liberty pin of the hand-off views can only lump it
# into one capacitance, so the views miss the flat timing at that port. The cell
# on each port net is therefore put back at its pin after global placement and
# again after the clock-tree stage's timing repair, which can insert a hold
# buffer on an input; detailed placement then legalizes it beside the pin, and
# the long wire is on the buffer's far side, where the views time it.
#
# A port net here is a signal net with one port and one cell pin. Nets with more
# than one cell pin have no port buffer and are reported, not moved: before the
# clock trees exist the two clock ports drive their registers directly, and after
# it their first cells are the tree's root and an SRAM clock chain. The clock
# ports keep those where the tree builder and post_cts.tcl put them. A buffer at
# each clock pin was tried (run R13a): the tree builder then built a different
# tree with 91 ps more insertion delay at SS (latest port register 478.6 ps
# against 387.8 ps at the clock-tree stage, plan at most 400 ps).

namespace eval uge {
  variable port_cell_limit 10.0          ;# um, pin centre to cell origin, Manhattan
  variable port_cell_hold 8.0            ;# um, beyond which a cell is put back
}

# Centre of a port's first pin, in database units.
proc uge::pin_centre {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# One entry per signal port: port name, net, the cells on the net and the
# farthest one's distance in um.
proc uge::port_cells {} {
  set block [ord::get_db_block]
  set scale [expr {double([$block getDbUnitsPerMicron])}]
  set entries {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      lappend entries [list [$bterm getName] NULL {} 0.0]
      continue
    }
    lassign [pin_centre $bterm] pin_x pin_y
    set cells {}
    set farthest 0.0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lassign [$inst getLocation] x y
      set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / $scale}]
      lappend cells [list $inst $distance]
      set farthest [expr {max($farthest, $distance)}]
    }
    lappend entries [list [$bterm getName] $net $cells $farthest]
  }
  return $entries
}

# Moves the one cell of each single-cell port net that lies beyond the hold
# distance to its pin, unplaced cells and macros excepted. Returns the number
# moved. The hold distance is 2 um inside the limit because detailed placement
# still moves the cell when it legalizes the stage: R17 left fb_tuser[7]'s
# buffer at 9.9 um after global placement and the legalizer put it at 10.3 um.
proc uge::hold_port_cells {stage} {
  variable port_cell_hold
  set block [ord::get_db_block]
  set scale [expr {double([$block getDbUnitsPerMicron])}]
  set moved 0
  foreach entry [port_cells] {
    lassign $entry name net cells farthest
    if {[llength $cells] != 1 || $farthest < $port_cell_hold} continue
    set inst [lindex $cells 0 0]
    if {[[$inst getMaster] getType] eq "BLOCK" || [$inst getPlacementStatus] ni {PLACED SUGGESTED}} continue
    lassign [pin_centre [$block findBTerm $name]] pin_x pin_y
    $inst setLocation $pin_x $pin_y
    incr moved
    puts [format "port_cells %s: %s %s moved %.1f um to its pin" $stage $name \
      [[$inst getMaster] getName] $farthest]
  }
  puts "port_cells $stage: $moved port cells moved to their pins"
  return $moved
}
