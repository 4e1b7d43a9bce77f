source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# PARASITICS
# The routed wires are extracted once, and each corner reads the same SPEF
# because the kit's extraction rules have a single corner.
set eco_spef $::env(RESULTS_DIR)/5_4_eco_before.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $eco_spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $eco_spef
}

proc report_slack {label} {
  puts [format "eco: %s setup %.1f ps (%d endpoints), hold %.1f ps (%d endpoints)" $label \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [sta::endpoint_violation_count max] \
    [expr {[sta::worst_slack_cmd min] * 1e12}] [sta::endpoint_violation_count min]]
}
report_slack "routed"

# STATE BEFORE REPAIR
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# REPAIR
remove_fillers
global_route -start_incremental

# SRAM CLOCK BUFFERS
# The tree step puts each SRAM's clock buffer halfway to the pin, and the wire
# left after it gave the SRAM clock pins the slowest edges of the tree (up to
# 113 ps at TT with M5 estimates, against 33 ps at any register). Each buffer
# moves beside its pin, outside the macro, so that the long wire is driven by
# the tree buffer above it.
set scale [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set clock_net [[$inst findITerm clk] getNet]
  set clock_buffer ""
  foreach iterm [$clock_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set clock_buffer [$iterm getInst]
    }
  }
  if {$clock_buffer eq "" || ![string match sram_clock_buffer_* [$clock_buffer getName]]} {
    error "eco: [$inst getName] clk is not driven by an SRAM clock buffer"
  }
  lassign [[$inst findITerm clk] getAvgXY] found pin_x pin_y
  set box [$inst getBBox]
  set width [[$clock_buffer getMaster] getWidth]
  if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
    set x [expr {[$box xMin] - $width - 3 * $scale}]
  } else {
    set x [expr {[$box xMax] + 3 * $scale}]
  }
  $clock_buffer setLocation $x [expr {round($pin_y)}]
  puts "eco: [$clock_buffer getName] beside [$inst getName] clk"
}
detailed_placement
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
# The routed database keeps the guides of the first global route, which no
# longer reach every pin of a net that repair has changed since (RSZ-0074 when
# a net is rebuffered from them). Setup is therefore repaired by Vt swap and
# sizing only.
repair_timing_helper -setup -sequence vt_swap,sizeup
repair_timing_helper -hold
detailed_placement
check_placement -verbose

# CORE RESET CROSSING
# core_rst_n reaches the hclk synchronizer at the end of the tree that fans it
# out to the core_clk registers, and its crossing bound takes no clock latency.
# If that path still misses, the synchronizer's gate gets its own inverter or
# buffer from the port buffer, placed beside it.
set sync_data [get_pins -quiet {u_ahb_regs.u_core_reset_sync.stage1_q*/D}]
if {[llength $sync_data] != 1} {
  error "eco: the core reset synchronizer's first stage was not found"
}
# The pin's slack property is in the SDC's unit (ps).
set sync_slack [get_property $sync_data slack_max]
if {$sync_slack < 0} {
  set port_net [[[$block findBTerm core_rst_n] getNet] getName]
  set port_buffer ""
  foreach iterm [[$block findNet $port_net] getITerms] {
    if {[$iterm isInputSignal]} {
      set port_buffer [$iterm getInst]
    }
  }
  set tree_net [[$port_buffer findITerm Y] getNet]

  # The gate input that the reset tree drives, and its polarity
  set gate [[[[$block findInst [get_full_name [get_cells -of_objects $sync_data]]] findITerm D] getNet] getITerms]
  set gate_inst ""
  foreach iterm $gate {
    if {[$iterm isOutputSignal]} {
      set gate_inst [$iterm getInst]
    }
  }
  set branch_pin ""
  foreach iterm [$gate_inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    set inverted 0
    for {set depth 0} {$depth < 8 && $net ne $tree_net} {incr depth} {
      set driver ""
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set driver [$other getInst]
        }
      }
      if {$driver eq "" || ![regexp {^(BUF|HB|INV|CKINV)} [[$driver getMaster] getName]]} break
      if {[string match *INV* [[$driver getMaster] getName]]} {
        set inverted [expr {!$inverted}]
      }
      set net [[$driver findITerm A] getNet]
    }
    if {$net eq $tree_net} {
      set branch_pin $iterm
      set branch_inverted $inverted
    }
  }
  if {$branch_pin eq ""} {
    error "eco: no input of [$gate_inst getName] is driven from core_rst_n through buffers"
  }
  set master_name [expr {$branch_inverted ? "INVx3_ASAP7_75t_L" : "BUFx3_ASAP7_75t_L"}]
  set branch_cell [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] core_reset_sync_branch]
  set branch_net [odb::dbNet_create $block core_reset_sync_branch]
  [$branch_cell findITerm A] connect $tree_net
  [$branch_cell findITerm Y] connect $branch_net
  $branch_pin disconnect
  $branch_pin connect $branch_net
  $branch_cell setLocation {*}[$gate_inst getLocation]
  $branch_cell setPlacementStatus PLACED
  detailed_placement
  puts [format "eco: core reset synchronizer at %.1f ps, given %s from %s" \
    $sync_slack $master_name [$port_buffer getName]]
}

# CHANGED NETS
# A net is rerouted when one of its instances is new, resized or moved. Its
# detailed wires go, so that the router lays it again along the new guides.
set changed_nets [dict create]
set changed_insts 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  incr changed_insts
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed_nets [$net getName] $net
    }
  }
}
set removed_insts 0
dict for {name state} $before {
  if {[$block findInst $name] eq "NULL"} {
    incr removed_insts
  }
}
# The nets of the detailed router's last violations are laid again too.
set drc_report [open $::env(REPORTS_DIR)/5_route_drc.rpt]
foreach name [regexp -all -inline {net:[^ \t\n]+} [read $drc_report]] {
  set net [$block findNet [string range $name 4 end]]
  if {$net ne "NULL"} {
    dict set changed_nets [$net getName] $net
  }
}
close $drc_report

dict for {name net} $changed_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: $changed_insts instances added, resized or moved, $removed_insts removed, [dict size $changed_nets] nets to reroute"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# DETAILED ROUTE
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1
if {[repair_antennas]} {
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1
}
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# RESULT
extract_parasitics -ext_model_file $::env(RCX_RULES)
report_slack "after ECO"
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
