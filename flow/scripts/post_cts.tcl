global sram_clock_nets
set block [ord::get_db_block]

# Leaf nets of the tree below a root, through buffers and an even number of inverters,
# never through a clock gate. A leaf net drives at least one register clock pin.
proc register_leaves {net inverted} {
  set leaves {}
  set drives_register 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB|INV|CKINV)} $master_name]} {
      # The tree builder's dummy loads (clkload*) drive nothing.
      set output_net [[$inst findITerm Y] getNet]
      if {$output_net ne "NULL"} {
        lappend leaves {*}[register_leaves $output_net [expr {$inverted ^ [string match *INV* $master_name]}]]
      }
    } elseif {[regexp {^(DFF|SDF)} $master_name]} {
      set drives_register 1
    }
  }
  if {$drives_register && !$inverted} {
    lappend leaves $net
  }
  return $leaves
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# SRAM CLOCK PINS
# Each SRAM gets a copy of the leaf buffer that lies nearest its clock pin, on the same
# parent net, so that it is clocked like that leaf's flops. The pin sits at a corner of
# the macro, often far from any flop, so the copy goes halfway to split the long wire.
if {![info exists sram_clock_nets] || [dict size $sram_clock_nets] == 0} {
  error "post_cts: no SRAM clock pins were recorded by cts_pre.tcl"
}
set leaves_of [dict create]
set index 0
dict for {name root_name} $sram_clock_nets {
  set clock_pin [[$block findInst $name] findITerm clk]
  lassign [$clock_pin getAvgXY] found pin_x pin_y
  if {![dict exists $leaves_of $root_name]} {
    dict set leaves_of $root_name [register_leaves [$block findNet $root_name] 0]
  }
  set nearest ""
  foreach leaf [dict get $leaves_of $root_name] {
    set driver [net_driver $leaf]
    if {$driver eq ""} continue
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $driver
      set nearest_distance $distance
    }
  }
  if {$nearest eq ""} {
    error "post_cts: no buffered register leaf below $root_name for $name"
  }

  set parent_net ""
  foreach iterm [$nearest getITerms] {
    if {[$iterm isInputSignal]} {
      set parent_net [$iterm getNet]
    }
  }
  set master [$nearest getMaster]
  set buffer [odb::dbInst_create $block $master sram_clock_buffer_$index]
  set sram_net [odb::dbNet_create $block sram_clock_$index]
  $sram_net setSigType CLOCK
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $parent_net
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $sram_net
    }
  }
  $clock_pin connect $sram_net
  lassign [$nearest getLocation] x y
  $buffer setLocation [expr {($x + round($pin_x)) / 2}] [expr {($y + round($pin_y)) / 2}]
  $buffer setPlacementStatus PLACED
  puts "post_cts: [string map {\\ {}} $name] clk on sram_clock_buffer_$index, a copy of [$nearest getName] [expr {$nearest_distance / [$block getDbUnitsPerMicron]}] um away"
  incr index
}
estimate_parasitics -placement

# TIMING REPAIR
# The port delays follow the tree's mean arrival only once the SDC is read again.
set ::clock_tree_built 1
source $::env(REPAIR_SDC_FILE)
repair_timing_helper
detailed_placement
check_placement -verbose
