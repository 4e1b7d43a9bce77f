source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco_clock.odb 5_1_grt.sdc
source [file dirname [info script]]/eco_util.tcl
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# PARASITICS
# The clock step extracted the routed database, and its swaps left every wire
# in place.
set spef $::env(RESULTS_DIR)/5_4_eco.spef
read_parasitics $spef
set slacks_before [report_slack "routed, clock trimmed"]
set masters [cell_masters]
set lengths [wire_lengths]

# HOLD FLOOR
# A swap is kept only while every corner's worst hold slack stays at or above
# the smaller of its value before the ECO and ECO_HOLD_FLOOR.
set hold_floor [dict create]
foreach {corner setup hold} $slacks_before {
  dict set hold_floor $corner [expr {min($hold, $::env(ECO_HOLD_FLOOR))}]
}
proc hold_kept {} {
  global hold_floor
  dict for {corner floor} $hold_floor {
    if {[sta::worst_slack -corner $corner -min] < $floor} {
      return 0
    }
  }
  return 1
}

proc drives_clock {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# SETUP
# The worst setup path at the slow corner takes SLVT on every data cell that
# is not yet SLVT, one path a round. replace_cell keeps every wire, but the
# nets of a swapped cell lose their parasitics in the timer, so the SPEF is
# read again after each round. A round that breaks the hold floor gives its
# flip-flops back, and then the rest.
proc swap_to {names vt} {
  foreach name $names {
    set cell [get_cells $name]
    regexp {^(\S+)_ASAP7_75t_} [get_property $cell ref_name] -> base
    replace_cell $cell [lib_cell ${base}_ASAP7_75t_$vt]
  }
}

start_swaps
set tried [dict create]
set swaps 0
for {set round 1} {$round <= $::env(ECO_ROUNDS)} {incr round} {
  set path_end [lindex [find_timing_paths -path_delay max -corner slow -sort_by_slack \
    -group_path_count 1 -endpoint_path_count 1] 0]
  set slack [sta::time_sta_ui [$path_end slack]]
  if {$slack >= $::env(ECO_SETUP_MARGIN)} break
  set endpoint [get_full_name [$path_end pin]]

  set swapped [dict create]
  foreach pin [[$path_end path] pins] {
    if {[get_property $pin is_port]} continue
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $cell]
    if {[dict exists $tried $name] || [dict exists $swapped $name]} continue
    set inst [sta::sta_to_db_inst $cell]
    if {[drives_clock $inst]} continue
    if {![regexp {^(\S+)_ASAP7_75t_(L|R)$} [[$inst getMaster] getName] -> base vt]} continue
    if {[lib_cell ${base}_ASAP7_75t_SL] eq ""} continue
    dict set swapped $name $vt
    dict set tried $name 1
  }
  if {[dict size $swapped] == 0} {
    puts [format "eco: round %d, no cell left to swap on %s at %.1f ps" $round $endpoint $slack]
    break
  }
  dict for {name vt} $swapped {
    swap_to [list $name] SL
  }
  read_parasitics $spef

  if {![hold_kept]} {
    dict for {name vt} $swapped {
      if {[regexp {^(SDF|DFF)} [get_property [get_cells $name] ref_name]]} {
        swap_to [list $name] $vt
        dict unset swapped $name
      }
    }
    read_parasitics $spef
  }
  if {![hold_kept]} {
    dict for {name vt} $swapped {
      swap_to [list $name] $vt
    }
    read_parasitics $spef
    puts [format "eco: round %d, the swaps on %s break the hold floor and are undone" $round $endpoint]
    break
  }
  incr swaps [dict size $swapped]
  puts [format "eco: round %d, %d cells to SLVT on %s, %.1f ps before, worst setup now %.1f ps" \
    $round [dict size $swapped] $endpoint $slack [sta::worst_slack -corner slow -max]]
}
puts "eco: $swaps data cells swapped to SLVT"

# RESULT
# The SPEF is read again before timing is judged, and a corner that fails
# after the ECO must not fail by more than before it. Hold is not repaired
# here, since that would need new wires.
check_swaps $masters
check_wires $lengths
read_parasitics $spef
set slacks_after [report_slack "after Vt swap"]
foreach {corner setup hold} $slacks_before {corner_after setup_after hold_after} $slacks_after {
  if {($setup_after < 0 && $setup_after < $setup) || ($hold_after < 0 && $hold_after < $hold)} {
    error "eco: $corner timing is worse after the ECO"
  }
}
write_db $::env(RESULTS_DIR)/5_4_eco.odb
