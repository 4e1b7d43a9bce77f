source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
source [file dirname [info script]]/eco_util.tcl
set_propagated_clock [all_clocks]

# PARASITICS
set spef $::env(RESULTS_DIR)/5_4_eco.spef
extract_spef $::env(RESULTS_DIR)/5_3_fillcell.odb $spef
read_parasitics $spef

# PORT REGISTERS
# A port register of core_clk takes a data input through logic alone, or
# drives an output the same way, with the test pins held as in functional mode.
set_case_analysis 0 [get_ports {scan_en test_mode}]
set data_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni {core_clk hclk}} {
    lappend data_inputs $port
  }
}
set port_cells [dict create]
foreach pin [concat [get_fanout -from $data_inputs -endpoints_only -flat] \
  [get_fanin -to [all_outputs] -startpoints_only -flat]] {
  if {[get_property $pin is_port]} continue
  dict set port_cells [get_full_name [get_cells -of_objects $pin]] 1
}
set clock_pins {}
foreach pin [all_registers -clock [get_clocks core_clk] -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {![dict exists $port_cells [get_full_name $cell]]} continue
  if {![regexp {^(SDFH|DFFH|ICG)} [get_property $cell ref_name]]} {
    error "eco: port register [get_full_name $cell] is a [get_property $cell ref_name], not a rising-edge register"
  }
  lappend clock_pins $pin
}
puts "eco: [llength $clock_pins] core_clk port registers"

# The latency is the mean of the early and late arrival, which takes out the
# derates of the constraints.
proc port_latencies {} {
  global clock_pins
  set latencies {}
  foreach pin $clock_pins {
    set latency [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
    lappend latencies [list $latency $pin]
  }
  return [lsort -real -index 0 $latencies]
}

# LATE LEAVES
# Leaf buffers that reach the last port registers late, at the end of a long
# branch, take the fastest Vt of their size until the port registers' spread
# at the slow corner is within ECO_PORT_SKEW. This leaves the tree and its
# wires as routed. The nets of a swapped cell lose their parasitics in the
# timer, so the SPEF is read again after each round.
set masters [cell_masters]
set lengths [wire_lengths]
start_swaps
for {set round 1} {1} {incr round} {
  set latencies [port_latencies]
  set low [lindex $latencies 0 0]
  set high [lindex $latencies end 0]
  puts [format "eco: round %d, core_clk port registers from %.1f to %.1f ps, spread %.1f ps" \
    $round $low $high [expr {$high - $low}]]
  if {$high - $low <= $::env(ECO_PORT_SKEW)} break
  if {$round > 4} {
    puts "eco: the spread stays over $::env(ECO_PORT_SKEW) ps after four rounds"
    break
  }

  set leaves [dict create]
  foreach entry $latencies {
    lassign $entry latency pin
    if {$latency <= $low + $::env(ECO_PORT_SKEW)} continue
    set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
    dict set leaves [get_full_name $driver] [get_property $driver ref_name]
  }
  set swapped 0
  dict for {leaf master} $leaves {
    if {![regexp {^(BUF\S+)_ASAP7_75t_(L|R)$} $master -> size]} continue
    replace_cell [get_cells $leaf] [lib_cell ${size}_ASAP7_75t_SL]
    puts "eco: $leaf from $master to ${size}_ASAP7_75t_SL"
    incr swapped
  }
  if {$swapped == 0} {
    puts "eco: no late leaf left to swap"
    break
  }
  read_parasitics $spef
}

set swaps [check_swaps $masters]
check_wires $lengths
puts "eco: [llength $swaps] clock buffers swapped to another Vt"
write_db $::env(RESULTS_DIR)/5_4_eco_clock.odb
