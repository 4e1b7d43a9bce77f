# The flow sources this file inside a procedure, and the procedures below share these.
global sram_clock_nets block units buffer_master sram_clock_segment bank_register_pins
set block [ord::get_db_block]

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Nets of the tree below a root, through buffers only, with their level.
proc tree_nets {net level} {
  set nets [list [list $net $level]]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
    set output_net [[$inst findITerm Y] getNet]
    if {$output_net ne "NULL"} {
      lappend nets {*}[tree_nets $output_net [expr {$level + 1}]]
    }
  }
  return $nets
}

proc drives_register {net} {
  foreach iterm [$net getITerms] {
    if {[regexp {^(DFF|SDF)} [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc pin_arrival {pin_name} {
  set pin [get_pins $pin_name]
  return [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
}

proc distance_um {inst x y} {
  global units
  lassign [$inst getLocation] inst_x inst_y
  return [expr {(abs($inst_x - $x) + abs($inst_y - $y)) / double($units)}]
}

# A chain of BUFx12 from a tree net to an SRAM clock pin, the first beside the net's driver
# and one more every sram_clock_segment along the line to the pin. The bank request
# registers on the chain get a last stage of their own at their centre. A chain left by an earlier call
# is taken off first.
proc hang_sram {name net index} {
  global block buffer_master sram_clock_segment units bank_register_pins
  set clock_pin [[$block findInst $name] findITerm clk]
  foreach iterm [dict get $bank_register_pins $name] {
    set register_net [$iterm getNet]
    $iterm disconnect
    if {$register_net ne "NULL" && [string match sram_clock_* [$register_net getName]]} {
      odb::dbInst_destroy [net_driver $register_net]
      odb::dbNet_destroy $register_net
    }
  }
  set old_net [$clock_pin getNet]
  while {$old_net ne "NULL" && [string match sram_clock_* [$old_net getName]]} {
    set old_buffer [net_driver $old_net]
    set input_net [[$old_buffer findITerm A] getNet]
    odb::dbInst_destroy $old_buffer
    odb::dbNet_destroy $old_net
    set old_net $input_net
  }
  lassign [$clock_pin getAvgXY] found pin_x pin_y
  lassign [[net_driver $net] getLocation] x y
  set distance [expr {(abs($pin_x - $x) + abs($pin_y - $y)) / double($units)}]
  set count [expr {max(1, int(ceil($distance / $sram_clock_segment)))}]
  set input_net $net
  for {set stage 0} {$stage <= $count} {incr stage} {
    if {$stage == $count && [llength [dict get $bank_register_pins $name]] == 0} {
      break
    }
    if {$stage < $count} {
      set suffix $stage
      set share [expr {double($stage) / $count}]
    } else {
      # The registers' own last stage, beside the pin's
      set suffix registers
      set share [expr {double($count - 1) / $count}]
      set input_net $last_input
    }
    set buffer [odb::dbInst_create $block $buffer_master sram_clock_buffer_${index}_$suffix]
    set output_net [odb::dbNet_create $block sram_clock_${index}_$suffix]
    $output_net setSigType CLOCK
    [$buffer findITerm A] connect $input_net
    [$buffer findITerm Y] connect $output_net
    set buffer_x [expr {round($x + $share * ($pin_x - $x))}]
    set buffer_y [expr {round($y + $share * ($pin_y - $y))}]
    if {$suffix eq "registers" && [llength [dict get $bank_register_pins $name]] > 0} {
      set sum_x 0
      set sum_y 0
      foreach iterm [dict get $bank_register_pins $name] {
        lassign [[$iterm getInst] getLocation] register_x register_y
        incr sum_x $register_x
        incr sum_y $register_y
      }
      set buffer_x [expr {$sum_x / [llength [dict get $bank_register_pins $name]]}]
      set buffer_y [expr {$sum_y / [llength [dict get $bank_register_pins $name]]}]
    }
    $buffer setLocation $buffer_x $buffer_y
    $buffer setPlacementStatus PLACED
    set last_input $input_net
    set input_net $output_net
    if {$stage == $count - 1} {
      $clock_pin connect $output_net
    }
  }
  foreach iterm [dict get $bank_register_pins $name] {
    $iterm connect $input_net
  }
}

# SRAM CLOCK PINS
# The SRAM clock pins sit at the macros' far ends, 50 to 150 um from the nearest tree buffer.
# Each gets a buffer chain of its own from a net of the register tree, chosen so that the pin
# arrives sram_clock_lead ahead of the mean register arrival. The lead keeps the write-data
# hold margin at FF and gives the read path into the center the time. The chain's delay is
# taken from a line fitted to a first placement on the parent of each pin's nearest leaf.
# The banks' address, enable and write-enable registers that sit within
# bank_register_reach of an SRAM clock pin are far from any leaf of the tree, so they share
# the nearest SRAM's chain up to its last stage.
if {![info exists sram_clock_nets] || [dict size $sram_clock_nets] == 0} {
  error "post_cts: no SRAM clock pins were recorded by cts_pre.tcl"
}
set bank_register_pins [dict create]
dict for {name root_name} $sram_clock_nets {
  dict set bank_register_pins $name {}
}
set units [$block getDbUnitsPerMicron]
set bank_register_reach 60.0
foreach inst [$block getInsts] {
  if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} continue
  if {![string match {gen_bank*u_sram_bank.*} [$inst getName]]} continue
  set nearest ""
  dict for {name root_name} $sram_clock_nets {
    lassign [[[$block findInst $name] findITerm clk] getAvgXY] found pin_x pin_y
    set distance [distance_um $inst $pin_x $pin_y]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $name
      set nearest_distance $distance
    }
  }
  if {$nearest_distance <= $bank_register_reach} {
    dict lappend bank_register_pins $nearest [$inst findITerm CLK]
  }
}
set bank_register_count [tcl::mathop::+ {*}[lmap {name pins} $bank_register_pins {llength $pins}]]
if {$bank_register_count == 0} {
  error "post_cts: no bank request register lies within $bank_register_reach um of an SRAM clock pin"
}
puts "post_cts: $bank_register_count bank request registers on the SRAM chains"
set sram_clock_lead 10.0
set sram_clock_tolerance 15.0
set sram_clock_segment 30.0
set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]

set ::clock_tree_built 1
source $::env(REPAIR_SDC_FILE)
estimate_parasitics -placement
set register_arrivals [lmap pin [all_registers -clock [get_clocks core_clk] -clock_pins -edge_triggered] {pin_arrival [get_full_name $pin]}]
set register_mean [expr {[tcl::mathop::+ {*}$register_arrivals] / [llength $register_arrivals]}]
set target [expr {$register_mean - $sram_clock_lead}]
puts [format "post_cts: core_clk registers at %.1f ps mean over %d pins, SRAM target %.1f ps" $register_mean [llength $register_arrivals] $target]

# First placement
set candidates [dict create]
set trial [dict create]
set index 0
dict for {name root_name} $sram_clock_nets {
  set clock_pin [[$block findInst $name] findITerm clk]
  lassign [$clock_pin getAvgXY] found pin_x pin_y
  if {![dict exists $candidates $root_name]} {
    set nets {}
    foreach entry [tree_nets [$block findNet $root_name] 0] {
      lassign $entry net level
      if {[net_driver $net] ne ""} {
        lappend nets $entry
      }
    }
    dict set candidates $root_name $nets
  }
  set nearest ""
  foreach entry [dict get $candidates $root_name] {
    set net [lindex $entry 0]
    if {![drives_register $net]} continue
    set distance [distance_um [net_driver $net] $pin_x $pin_y]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $net
      set nearest_distance $distance
    }
  }
  if {$nearest eq ""} {
    error "post_cts: no buffered register leaf below $root_name for $name"
  }
  set parent ""
  foreach iterm [[net_driver $nearest] getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      set parent [$iterm getNet]
    }
  }
  if {$parent eq "" || [net_driver $parent] eq ""} {
    set parent $nearest
  }
  hang_sram $name $parent $index
  dict set trial $name [list $parent $pin_x $pin_y $index]
  incr index
}
estimate_parasitics -placement

# Fit of the added buffer and wire: delay = intercept + slope * distance
set points {}
dict for {name entry} $trial {
  lassign $entry net pin_x pin_y
  set driver [net_driver $net]
  set start [pin_arrival "[$driver getName]/Y"]
  set end [pin_arrival "$name/clk"]
  lappend points [list [distance_um $driver $pin_x $pin_y] [expr {$end - $start}]]
}
set count [llength $points]
set sum_x 0.0
set sum_y 0.0
set sum_xx 0.0
set sum_xy 0.0
foreach point $points {
  lassign $point x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
  set sum_xx [expr {$sum_xx + $x * $x}]
  set sum_xy [expr {$sum_xy + $x * $y}]
}
set spread [expr {$count * $sum_xx - $sum_x * $sum_x}]
set slope 0.0
if {$spread > 1e-6} {
  set slope [expr {max(0.0, ($count * $sum_xy - $sum_x * $sum_y) / $spread)}]
}
set intercept [expr {($sum_y - $slope * $sum_x) / $count}]
puts [format "post_cts: SRAM buffer and wire %.1f ps + %.3f ps/um" $intercept $slope]

# Final placement, twice: the second round corrects each pin's estimate by the error of the
# first.
set correction [dict create]
dict for {name entry} $trial {
  dict set correction $name 0.0
}
foreach round {1 2} {
  set chosen [dict create]
  set index 0
  dict for {name entry} $trial {
    lassign $entry trial_net pin_x pin_y
    set offset [dict get $correction $name]
    set best ""
    foreach candidate [dict get $candidates [dict get $sram_clock_nets $name]] {
      set net [lindex $candidate 0]
      set driver [net_driver $net]
      set distance [distance_um $driver $pin_x $pin_y]
      set estimate [expr {[pin_arrival "[$driver getName]/Y"] + $intercept + $slope * $distance + $offset}]
      set error [expr {abs($estimate - $target)}]
      if {$best eq "" || $error < $best_error} {
        set best $net
        set best_error $error
        set best_estimate $estimate
      }
    }
    hang_sram $name $best $index
    dict set chosen $name [list $best $best_estimate]
    incr index
  }
  estimate_parasitics -placement
  dict for {name entry} $chosen {
    lassign $entry net estimate
    set arrival [pin_arrival "$name/clk"]
    dict set correction $name [expr {[dict get $correction $name] + $arrival - $estimate}]
    set note ""
    if {abs($arrival - $target) > $sram_clock_tolerance} {
      set note ", outside the tolerance"
    }
    puts [format "post_cts: round %d %s clk at %.1f ps (target %.1f, slew %.1f) from %s%s" $round [string map {\\ {}} $name] $arrival $target [get_property [get_pins "$name/clk"] slew_max] [$net getName] $note]
  }
}

# EARLY PORT REGISTERS
# The tree builder leaves a few shallow leaves, such as a level-1 net of a lane's gated tree
# that drives its registers directly, 40 ps or more ahead of the port-register mean. A leaf
# whose port registers arrive more than early_tolerance ahead gets BUFx4 stages, about
# stage_delay each, between its driver and its registers.
set early_tolerance 20.0
set stage_delay 18.0
set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set test_ports {scan_en test_mode}
set data_inputs {}
foreach port [all_inputs] {
  set port_name [get_full_name $port]
  if {$port_name in {core_clk hclk} || $port_name in $test_ports || [string match scan_in* $port_name]} continue
  lappend data_inputs $port
}
set port_cells [dict create]
foreach pin [get_fanout -from $data_inputs -endpoints_only -flat] {
  if {[get_property $pin is_port]} continue
  dict set port_cells [get_full_name [get_cells -of_objects $pin]] 1
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
  if {[get_property $pin is_port]} continue
  dict set port_cells [get_full_name [get_cells -of_objects $pin]] 1
}
set port_pins {}
foreach pin [all_registers -clock [get_clocks core_clk] -clock_pins -edge_triggered] {
  if {[dict exists $port_cells [get_full_name [get_cells -of_objects $pin]]]} {
    lappend port_pins $pin
  }
}
set port_arrivals [lmap pin $port_pins {pin_arrival [get_full_name $pin]}]
set port_mean [expr {[tcl::mathop::+ {*}$port_arrivals] / [llength $port_arrivals]}]
set early_leaves [dict create]
foreach pin $port_pins arrival $port_arrivals {
  if {$arrival > $port_mean - $early_tolerance} continue
  set net [[sta::sta_to_db_pin $pin] getNet]
  dict lappend early_leaves [$net getName] $arrival
}
set index 0
dict for {net_name arrivals} $early_leaves {
  set net [$block findNet $net_name]
  set lead [expr {$port_mean - [tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set count [expr {min(3, max(1, int(round($lead / $stage_delay))))}]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^(DFF|SDF)} [[[$iterm getInst] getMaster] getName]]} {
      lappend sinks $iterm
    }
  }
  lassign [[net_driver $net] getLocation] x y
  set input_net $net
  for {set stage 0} {$stage < $count} {incr stage} {
    set buffer [odb::dbInst_create $block $delay_master clock_delay_buffer_${index}_$stage]
    set output_net [odb::dbNet_create $block clock_delay_${index}_$stage]
    $output_net setSigType CLOCK
    [$buffer findITerm A] connect $input_net
    [$buffer findITerm Y] connect $output_net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set input_net $output_net
  }
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $input_net
  }
  puts [format "post_cts: %s with %d port registers %.1f ps early, its %d registers behind %d stages" $net_name [llength $arrivals] $lead [llength $sinks] $count]
  incr index
}
puts [format "post_cts: %d port registers at %.1f ps mean, %d leaves delayed" [llength $port_pins] $port_mean [dict size $early_leaves]]

# TIMING REPAIR
# The port delays follow the tree's mean arrival, so the SDC is read again with the SRAM
# clock pins on the tree.
source $::env(REPAIR_SDC_FILE)
estimate_parasitics -placement
repair_timing_helper
# Hold repair can put a buffer between an input pin and its port buffer; it goes
# back to the pin like the port buffers after global placement (see port_cells.tcl).
source $::env(FLOW_DIR)/scripts/port_cells.tcl
uge::hold_port_cells cts
detailed_placement
check_placement -verbose
