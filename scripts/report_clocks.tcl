# Usage: ODB=... OUT=... [SPEF=...] CORNER=slow|fast MODE=func|shift openroad -no_init -no_splash -exit scripts/report_clocks.tcl

# PORT REGISTER SKEW BUDGETS
# Largest spread of clock latency among the port registers of a clock, in ps.
set port_skew_budget {
  slow {core_clk 60 hclk 100}
  fast {core_clk 60 hclk 100}
}

set_thread_count 4
set failures 0

proc result {passed text} {
  global failures
  if {$passed} {
    puts "PASS $text"
  } else {
    puts "FAIL $text"
    incr failures
  }
}

# Passes when no pin is listed, and names the first one otherwise.
proc none_of {pins text} {
  set example [expr {[llength $pins] ? " (first [lindex $pins 0])" : ""}]
  result [expr {[llength $pins] == 0}] "[llength $pins] $text$example"
}

proc stop {text} {
  puts "FAIL $text"
  exit 1
}

foreach name {ODB OUT CORNER MODE FLOW_HOME} {
  if {![info exists ::env($name)]} {
    stop "$name is not set"
  }
}
switch -- $::env(CORNER) {
  slow {set corner_tag SS}
  fast {set corner_tag FF}
  default {stop "CORNER is '$::env(CORNER)', not slow or fast"}
}
set corner $::env(CORNER)
set root [file normalize [file dirname [info script]]/..]

# DATABASE
if {[catch {read_db $::env(ODB)} message]} {
  stop "cannot read the database $::env(ODB): $message"
}

# LIBRARIES
# One corner per session, because OpenSTA mixes the latencies of several corners.
set platform $::env(FLOW_HOME)/platforms/asap7
set libraries [dict create]
foreach file [lsort [glob -nocomplain $platform/lib/NLDM/*_${corner_tag}_*.lib*]] {
  if {![regexp "_(AO|OA|SIMPLE|INVBUF|SEQ)_(L|R|SL)VT_${corner_tag}_nldm_2" $file -> family vt]} continue
  # The FF set holds two SIMPLE RVT files under one library name. The platform reads the older one.
  if {[dict exists $libraries $family/$vt]} continue
  dict set libraries $family/$vt $file
}
if {[dict size $libraries] != 15} {
  stop "found [dict size $libraries] of the 15 standard-cell libraries at $corner_tag in $platform/lib/NLDM"
}
dict for {key file} $libraries {
  if {[catch {read_liberty $file} message]} {
    stop "cannot read $file: $message"
  }
}
if {[catch {read_liberty $platform/lib/NLDM/fakeram_256x128.lib} message]} {
  stop "cannot read the SRAM Liberty: $message"
}
source $platform/setRC.tcl

# CONSTRAINTS
set sdc_mode $::env(MODE)
set ::clock_tree_built 1
if {[catch {source $root/flow/constraints/barometer_uge.sdc} message]} {
  stop "cannot read the constraints in mode $sdc_mode: $message"
}

# PARASITICS
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  if {[catch {read_spef $::env(SPEF)} message]} {
    stop "cannot read $::env(SPEF): $message"
  }
  set parasitics "SPEF $::env(SPEF)"
} else {
  # The flow routes clock nets on M4 to M7 and builds the tree against M5 wires, so the
  # estimate takes M5 for them too rather than the platform's 51 ohm/um.
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# TREE WALK
# Each clock net is followed down through buffers, inverters and clock gates. Every pin on
# the way is a tree pin, and every other load is a sink, kept with the number of buffers
# and inverters above it.
proc walk_tree {net depth} {
  global tree_pins sink_depth
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {![regexp {^(BUF|HB|INV|CKINV|ICG)} $master]} {
      dict set sink_depth [get_full_name $pin] $depth
      continue
    }
    lappend tree_pins $pin
    set step [expr {[string match ICG* $master] ? 0 : 1}]
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      lappend tree_pins $output
      # A dummy load of the tree builder (clkload*) drives no net.
      set next [get_nets -quiet -of_objects $output]
      if {$next ne "" && $next ne "NULL"} {
        walk_tree $next [expr {$depth + $step}]
      }
    }
  }
}

# The edge of a register's clock pin that launches its output, from its Liberty arcs.
proc active_edge {master} {
  global active_edges
  if {![dict exists $active_edges $master]} {
    set edge ""
    foreach arc_set [[lindex [get_lib_cells */$master] 0] timing_arc_sets] {
      if {[$arc_set role] eq "Reg Clk to Q"} {
        set edge [[lindex [$arc_set timing_arcs] 0] from_edge_name]
        break
      }
    }
    dict set active_edges $master $edge
  }
  return [dict get $active_edges $master]
}
set active_edges [dict create]

# PORT REGISTERS
# A port register takes an input port through logic alone, or drives an output port the
# same way. Case analysis holds the test pins, so scan_en does not make every flop one.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set data_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $clock_ports} {
    lappend data_inputs $port
  }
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

# OpenSTA passes no clock edge through a clock gate whose test enable is held at 1, so in
# shift mode the gated sinks would get no arrival. The test pins are set free once the
# port registers are known. The gates pass the clock either way.
set released_ports {}
if {$sdc_mode eq "shift"} {
  set released_ports {scan_en test_mode}
  unset_case_analysis [get_ports $released_ports]
}

# The data ports that a port register takes or drives.
proc register_ports {pin} {
  global clock_ports released_ports
  set cell [get_cells -of_objects $pin]
  set ports {}
  foreach start [get_fanin -to [get_pins -of_objects $cell -filter "direction == input"] -startpoints_only -flat] {
    if {[get_property $start is_port] && [get_full_name $start] ni [concat $clock_ports $released_ports]} {
      lappend ports [get_full_name $start]
    }
  }
  foreach end [get_fanout -from [get_pins -of_objects $cell -filter "direction == output"] -endpoints_only -flat] {
    if {[get_property $end is_port]} {
      lappend ports [get_full_name $end]
    }
  }
  return [lsort -unique $ports]
}

# LATENCY PER CLOCK
# A sink's latency is the mean of its early and late arrival, which takes out the 5%
# derates of the constraints.
set rows {}
set slew_rows {}
set latest_rows {}
set macro_rows {}
foreach name [lsort [lmap clock [all_clocks] {get_name $clock}]] {
  set clock [get_clocks $name]
  set tree_pins {}
  set sink_depth [dict create]
  foreach source [get_property $clock sources] {
    set port [get_ports [get_full_name $source]]
    walk_tree [get_nets [[[sta::sta_to_db_port $port] getNet] getName]] 0
  }

  set sinks [all_registers -clock $clock -clock_pins]
  if {[llength $sinks] == 0} {
    result 0 "$name reaches no register or SRAM clock pin"
    continue
  }

  set latencies {}
  set port_latencies {}
  set unbuffered {}
  set outside {}
  set unmeasured {}
  foreach pin $sinks {
    set pin_name [get_full_name $pin]
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {![dict exists $sink_depth $pin_name]} {
      lappend outside $pin_name
    } elseif {[dict get $sink_depth $pin_name] == 0} {
      lappend unbuffered $pin_name
    }
    lappend tree_pins $pin

    set edge [active_edge $master]
    if {$edge eq ""} {
      lappend unmeasured $pin_name
      continue
    }
    set early [get_property $pin arrival_min_$edge]
    set late [get_property $pin arrival_max_$edge]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
      lappend unmeasured $pin_name
      continue
    }
    set latency [expr {($early + $late) / 2.0 - [sta::time_sta_ui [$clock time $edge]]}]
    lappend latencies [list $latency $pin_name]
    if {[dict exists $port_cells [get_full_name $cell]]} {
      lappend port_latencies [list $latency $pin_name $pin]
    }
    if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
      lappend macro_rows [format "%-10s %8.1f  %s" $name $latency $pin_name]
    }
  }

  # TREE CHECKS
  set count [llength $sinks]
  none_of $outside "of $count $name sinks reached through cells other than buffers, inverters and clock gates"
  none_of $unbuffered "of $count $name sinks with no buffer between them and the port"
  none_of $unmeasured "of $count $name sinks without a clock arrival or a launching edge"
  if {[llength $latencies] == 0} continue

  set latencies [lsort -real -index 0 $latencies]
  set values [lmap entry $latencies {lindex $entry 0}]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set low [lindex $values 0]
  set high [lindex $values end]
  lappend rows [format "%-10s %-16s %7d %8.1f %8.1f %8.1f %8.1f %8s" \
    $name "every sink" [llength $values] $low $mean $high [expr {$high - $low}] ""]

  # PORT REGISTER SKEW
  result [expr {[llength $port_latencies] > 0}] "[llength $port_latencies] port registers on $name"
  if {[llength $port_latencies] > 0} {
    set port_latencies [lsort -real -index 0 $port_latencies]
    set values [lmap entry $port_latencies {lindex $entry 0}]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set low [lindex $values 0]
    set high [lindex $values end]
    set skew [expr {$high - $low}]
    if {[dict exists $port_skew_budget $corner $name]} {
      set budget [dict get $port_skew_budget $corner $name]
      result [expr {$skew <= $budget}] \
        "$name port register skew [format %.1f $skew] ps, budget $budget ps at the $corner corner"
    } else {
      set budget ""
      result 0 "$name has no port register skew budget at the $corner corner"
    }
    lappend rows [format "%-10s %-16s %7d %8.1f %8.1f %8.1f %8.1f %8s" \
      $name "port registers" [llength $values] $low $mean $high $skew $budget]
    foreach label {earliest latest} entry [list [lindex $port_latencies 0] [lindex $port_latencies end]] {
      lassign $entry latency pin_name pin
      lappend latest_rows [format "%-10s %-8s %8.1f  %s (%s)" $name $label $latency $pin_name [join [register_ports $pin] " "]]
    }
  }

  # CLOCK SLEW
  set worst_slew -1
  foreach pin $tree_pins {
    set slew [get_property $pin slew_max]
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_pin [get_full_name $pin]
    }
  }
  lappend slew_rows [format "%-10s %8.1f  %s" $name $worst_slew $worst_pin]
}

# REPORT
set report [open $::env(OUT) w]
puts $report "database    $::env(ODB)"
puts $report "corner      $corner ($corner_tag libraries)"
puts $report "mode        $sdc_mode"
puts $report "parasitics  $parasitics"
puts $report ""
puts $report "Insertion delay from the clock port, ps"
puts $report [format "%-10s %-16s %7s %8s %8s %8s %8s %8s" clock sinks count min mean max skew budget]
puts $report [join $rows \n]
puts $report ""
puts $report "Earliest and latest port registers, ps"
puts $report [join $latest_rows \n]
puts $report ""
puts $report "Macro clock pins, ps"
puts $report [join $macro_rows \n]
puts $report ""
puts $report "Worst slew in the clock tree, ps"
puts $report [join $slew_rows \n]
close $report

if {$failures > 0} {
  puts "FAIL report_clocks: $failures failed checks, see $::env(OUT)"
  exit 1
}
puts "PASS report_clocks: see $::env(OUT)"
