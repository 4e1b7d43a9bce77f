set failures 0

proc item {name ok detail} {
  global failures
  if {$ok} {
    puts [format "PASS  %-26s %s" $name $detail]
  } else {
    puts [format "FAIL  %-26s %s" $name $detail]
    incr failures
  }
}

proc finish {} {
  global failures
  if {$failures > 0} {
    puts "check_floorplan: $failures items failed"
    exit 1
  }
  puts "check_floorplan: all items pass"
  exit 0
}

# A check that cannot read its input fails.
foreach name {CHECK_ODB FLOW_DIR MAX_ROUTING_LAYER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL  input                      $name is not set"
    exit 1
  }
}
if {![file exists $::env(CHECK_ODB)]} {
  puts "FAIL  input                      no database $::env(CHECK_ODB)"
  exit 1
}
read_db $::env(CHECK_ODB)
source $::env(FLOW_DIR)/scripts/regions.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set scale [expr {double([$block getDbUnitsPerMicron])}]

proc um {value} {
  global scale
  return [expr {$value / $scale}]
}

proc overlaps {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 < $bx2 - 1e-6 && $bx1 < $ax2 - 1e-6 && $ay1 < $by2 - 1e-6 && $by1 < $ay2 - 1e-6}]
}

proc covers {outer inner} {
  lassign $outer ox1 oy1 ox2 oy2
  lassign $inner ix1 iy1 ix2 iy2
  return [expr {$ox1 <= $ix1 + 1e-6 && $oy1 <= $iy1 + 1e-6 && $ox2 >= $ix2 - 1e-6 && $oy2 >= $iy2 - 1e-6}]
}

proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# OUTLINE
if {[catch {uge::outline} outline]} {
  item outline 0 $outline
  finish
}
set notch [uge::notch $outline]
lassign $notch notch_x notch_y
set core_notch [list [dict get $outline core_notch_x] [dict get $outline core_notch_y] \
  [dict get $outline die_width] [dict get $outline die_height]]
set core_box [list $uge::margin $uge::margin [dict get $outline core_right] [dict get $outline core_top]]
set l_area [uge::core_area $outline]
item outline 1 [format "L die %.3f x %.3f um, core box %.3f x %.3f um, notch %.3f x %.3f um" \
  [dict get $outline die_width] [dict get $outline die_height] \
  [dict get $outline core_width] [dict get $outline core_height] \
  [dict get $outline notch_width] [dict get $outline notch_height]]

# UTILIZATION OF THE L
# Starting utilization is the synthesized cells after scan replacement and the
# macros over the core area of the L, at most 46%.
set macro_share [expr {$uge::macro_count * $uge::macro_area}]
set netlist_property [odb::dbDoubleProperty_find $block uge_a_std_netlist]
if {$netlist_property eq "NULL"} {
  item "utilization of the L" 0 "no synthesized area recorded by the floorplan"
} else {
  set a_std [$netlist_property getValue]
  set start [expr {100.0 * ($a_std + $macro_share) / $l_area}]
  item "utilization of the L" [expr {$start <= 100.0 * $uge::start_utilization + 0.05}] \
    [format "%.2f%% at start (A_std %.1f um2, L %.1f um2, limit %.0f%%)" \
      $start $a_std $l_area [expr {100.0 * $uge::start_utilization}]]
}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![string match "CORE_SPACER" [$master getType]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "      %-26s %.2f%% placed (cells and taps %.1f um2, macros %.1f um2)" \
  "" [expr {100.0 * ($cell_area + $macro_area) / $l_area}] $cell_area $macro_area]

# EAST ARM HEIGHT
set half_height [expr {[dict get $outline core_height] / 2.0}]
item "H/2 for standing macros" [expr {$half_height >= $uge::east_arm_min_half_height - 1e-6}] \
  [format "H/2 %.2f um, needs %.1f um" $half_height $uge::east_arm_min_half_height]

# MACROS
set macros [uge::bank_macros]
item "macro count" [expr {[llength $macros] == $uge::macro_count}] \
  "[llength $macros] $uge::macro_master found by master"
set bad_place {}
set bad_orient {}
set bad_flush {}
set boxes {}
set bank 0
foreach inst $macros {
  set box [box_um [$inst getBBox]]
  lassign $box x1 y1 x2 y2
  set name [$inst getName]
  if {![covers $core_box $box] || [overlaps $box $core_notch] || [$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend bad_place "$name ([format %.2f $x1] [format %.2f $y1], [$inst getPlacementStatus])"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    lappend bad_orient "$name [$inst getOrient]"
  }
  if {$bank < 4} {
    set flush [expr {abs($y2 - [dict get $outline core_top]) < 0.05 && $x2 <= [dict get $outline core_notch_x] + 1e-6}]
  } else {
    set flush [expr {abs($y1 - $uge::margin) < 0.05 && $x1 >= [dict get $outline core_notch_x] - 1e-6}]
  }
  if {!$flush} {
    lappend bad_flush $name
  }
  lappend boxes [list $inst $box]
  incr bank
}
item "macros inside the L" [expr {[llength $bad_place] == 0 && [llength $macros] > 0}] \
  [expr {[llength $bad_place] ? "outside the L or in the notch: $bad_place" : "all inside the core, none in the notch, all fixed"}]
item "macro orientation" [expr {[llength $bad_orient] == 0}] \
  [expr {[llength $bad_orient] ? "not R0 or MY: $bad_orient" : "all R0 or MY"}]
item "macro arms" [expr {[llength $bad_flush] == 0}] \
  [expr {[llength $bad_flush] ? "out of place: $bad_flush" : "banks 0-3 on the north edge, 4-7 on the south edge of the east arm"}]

# Each pin edge faces another macro's pin edge across a channel.
set unfaced {}
foreach entry $boxes {
  lassign $entry inst box
  lassign $box x1 y1 x2 y2
  set pin_x [expr {[$inst getOrient] eq "MY" ? $x2 : $x1}]
  set facing 0
  foreach other $boxes {
    lassign $other other_inst other_box
    if {$other_inst eq $inst} continue
    lassign $other_box ox1 oy1 ox2 oy2
    set other_pin_x [expr {[$other_inst getOrient] eq "MY" ? $ox2 : $ox1}]
    set gap [expr {abs($other_pin_x - $pin_x)}]
    if {abs($gap - $uge::channel_width) < 0.1 && $oy1 < $y2 && $y1 < $oy2} {
      set facing 1
    }
  }
  if {!$facing} {
    lappend unfaced [$inst getName]
  }
}
item "pin edges face channels" [expr {[llength $unfaced] == 0 && [llength $boxes] > 0}] \
  [expr {[llength $unfaced] ? "no facing pin edge: $unfaced" : "four channels of $uge::channel_width um"}]

# KEEP-OUTS
set halo_rows {}
set short_rows {}
set notch_rows 0
foreach row [$block getRows] {
  set row_box [box_um [$row getBBox]]
  lassign $row_box rx1 ry1 rx2 ry2
  if {$rx2 - $rx1 < $uge::min_tap_row - 1e-6} {
    lappend short_rows [$row getName]
  }
  if {[overlaps $row_box $notch]} {
    incr notch_rows
  }
  foreach entry $boxes {
    lassign [lindex $entry 1] x1 y1 x2 y2
    set halo [list [expr {$x1 - $uge::macro_halo}] [expr {$y1 - $uge::macro_halo}] \
      [expr {$x2 + $uge::macro_halo}] [expr {$y2 + $uge::macro_halo}]]
    if {[overlaps $row_box $halo]} {
      lappend halo_rows [$row getName]
    }
  }
}
item "macro halos" [expr {[llength $halo_rows] == 0}] \
  [expr {[llength $halo_rows] ? "[llength $halo_rows] rows within $uge::macro_halo um of a macro" : "no row within $uge::macro_halo um of a macro"}]
item "no short rows" [expr {[llength $short_rows] == 0}] \
  [expr {[llength $short_rows] ? "[llength $short_rows] rows under $uge::min_tap_row um, first [lrange $short_rows 0 4]" : "every row at least $uge::min_tap_row um"}]

set soft_boxes {}
set hard_boxes {}
foreach blockage [$block getBlockages] {
  set box [box_um [$blockage getBBox]]
  if {[$blockage isSoft]} {
    lappend soft_boxes $box
  } else {
    lappend hard_boxes $box
  }
}
set channels {}
if {[llength $macros] == $uge::macro_count} {
  set channels [uge::channels]
}
set open_channels 0
foreach channel $channels {
  set covered 0
  foreach box $soft_boxes {
    if {[covers $box $channel]} {
      set covered 1
    }
  }
  if {!$covered} {
    incr open_channels
  }
}
item "channel blockages" [expr {[llength $channels] == 4 && $open_channels == 0}] \
  "[llength $channels] channels, $open_channels without a soft blockage"

set notch_placement 0
foreach box $hard_boxes {
  if {[covers $box $notch]} {
    set notch_placement 1
  }
}
set routing_layers {}
set blocked_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend routing_layers [$layer getName]
  }
}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[covers [box_um $box] $notch]} {
    lappend blocked_layers [[$box getTechLayer] getName]
  }
}
set open_layers {}
foreach layer $routing_layers {
  if {$layer ni $blocked_layers} {
    lappend open_layers $layer
  }
}
# Fixed cells only: a globally placed cell may still overhang the notch until
# legalization, which has no row there to put it on.
set notch_cells 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM LOCKED COVER} && [overlaps [box_um [$inst getBBox]] $notch]} {
    incr notch_cells
  }
}
set notch_straps 0
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[overlaps [box_um $box] $notch]} {
        incr notch_straps
      }
    }
  }
}
item "notch keep-out" [expr {$notch_placement && [llength $open_layers] == 0 && $notch_rows == 0 && $notch_cells == 0 && $notch_straps == 0}] \
  [format "placement blockage %s, routing layers open %s, rows %d, fixed cells %d, supply shapes %d" \
    [expr {$notch_placement ? "yes" : "no"}] [expr {[llength $open_layers] ? $open_layers : "none"}] \
    $notch_rows $notch_cells $notch_straps]

# PINS
set corner_reach 20.0
set die_width [dict get $outline die_width]
set misplaced {}
set notch_edges {}
set high_pins {}
set max_layer [$tech findLayer $::env(MAX_ROUTING_LAYER)]
set pin_count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0} {
    lappend misplaced "$name unplaced"
    continue
  }
  incr pin_count
  foreach bpin $bpins {
    foreach box [$bpin getBoxes] {
      lassign [box_um $box] x1 y1 x2 y2
      set layer [$box getTechLayer]
      if {[$layer getRoutingLevel] > [$max_layer getRoutingLevel]} {
        lappend high_pins "$name [$layer getName]"
      }
      if {[string match fb_* $name]} {
        set ok [expr {$x1 < 1e-6}]
        set side west
      } elseif {[string match grp_* $name]} {
        set on_side [expr {abs($x2 - $notch_x) < 1e-6 && $y1 >= $notch_y - 1e-6 && $y1 - $notch_y <= $corner_reach}]
        set on_floor [expr {abs($y2 - $notch_y) < 1e-6 && $x1 >= $notch_x - 1e-6 && $x1 - $notch_x <= $corner_reach}]
        set ok [expr {$on_side || $on_floor}]
        if {$on_side} {
          dict set notch_edges side 1
        }
        if {$on_floor} {
          dict set notch_edges floor 1
        }
        set side "notch within $corner_reach um of the inner corner"
      } else {
        set ok [expr {$y1 < 1e-6}]
        set side south
      }
      if {!$ok} {
        lappend misplaced "$name not on the $side"
      }
    }
  }
}
item "pin sides" [expr {[llength $misplaced] == 0 && $pin_count > 0}] \
  [expr {[llength $misplaced] ? "[llength $misplaced] wrong, first [lrange $misplaced 0 4]" : "$pin_count pins: fb_ west, grp_ on the notch, the rest south"}]
item "notch pins on both edges" [expr {[dict size $notch_edges] == 2}] \
  "inner edges used: [expr {[dict size $notch_edges] ? [dict keys $notch_edges] : {none}}]"

# ROUTING LAYERS
item "MAX_ROUTING_LAYER" [expr {$::env(MAX_ROUTING_LAYER) eq "M7"}] "$::env(MAX_ROUTING_LAYER), signals route up to M7"
item "pin layers" [expr {[llength $high_pins] == 0}] \
  [expr {[llength $high_pins] ? "above $::env(MAX_ROUTING_LAYER): [lrange $high_pins 0 4]" : "no signal pin above $::env(MAX_ROUTING_LAYER)"}]

# SCAN CHAINS
# Walks each chain from scan_in[i] through buffers and scan flops to scan_out[i].
proc next_stops {net visited} {
  set stops {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend stops [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDF* $master] && $pin eq "SI"} {
      lappend stops [list flop $inst]
    } elseif {[regexp {^(BUF|HB|INV)} $master] && [lsearch -exact $visited $inst] < 0} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend stops {*}[next_stops [$output getNet] [concat $visited [list $inst]]]
        }
      }
    }
  }
  return $stops
}

set stitch_script [file join $::env(FLOW_DIR) scripts scan_stitch.tcl]
if {![file exists $stitch_script]} {
  puts [format "N/A   %-26s %s" "scan chains" "the flow has no scan_stitch.tcl yet"]
} else {
  set scan_flops 0
  set plain_flops 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
      incr scan_flops
    } elseif {[regexp {^(DFF|DHL|DLL)} $master]} {
      incr plain_flops
    }
  }
  set chain_report {}
  set chain_faults {}
  set chained 0
  for {set chain 0} {$chain < 8} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
      lappend chain_faults "scan_in\[$chain\] missing"
      continue
    }
    set net [$port getNet]
    set length 0
    set end ""
    while {$length <= $scan_flops} {
      set stops [next_stops $net {}]
      if {[llength $stops] != 1} {
        set end "[llength $stops] successors after $length flops"
        break
      }
      lassign [lindex $stops 0] kind target
      if {$kind eq "port"} {
        set end $target
        break
      }
      incr length
      set output [$target findITerm QN]
      if {$output eq "NULL"} {
        set output [$target findITerm Q]
      }
      set net [$output getNet]
      if {$net eq "NULL"} {
        set end "open after $length flops"
        break
      }
    }
    if {$end ne "scan_out\[$chain\]" || $length == 0} {
      lappend chain_faults "chain $chain ends at '$end'"
    }
    incr chained $length
    lappend chain_report $length
  }
  if {$chained != $scan_flops} {
    lappend chain_faults "$chained of $scan_flops scan flops on chains"
  }
  if {$plain_flops > 0} {
    lappend chain_faults "$plain_flops flip-flops without scan"
  }
  item "scan chains" [expr {[llength $chain_faults] == 0}] \
    [expr {[llength $chain_faults] ? [join $chain_faults "; "] : "8 chains of [join $chain_report {, }] flops, scan_in to scan_out"}]
}

finish
