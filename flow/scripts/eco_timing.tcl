source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]
set_propagated_clock [all_clocks]

# PARASITICS
# A router that reads back wires rewritten by extraction finds violations at
# nearly every pin, so each database is extracted in a session of its own.
source [file dirname [info script]]/eco_util.tcl
extract_spef $::env(RESULTS_DIR)/5_3_fillcell.odb $::env(RESULTS_DIR)/5_5_eco_route_before.spef
read_parasitics $::env(RESULTS_DIR)/5_5_eco_route_before.spef
set slacks_before [report_slack routed]

# ROUTER VIOLATIONS BEFORE
# A marker in the router's report is three lines, and any other line stops the
# count rather than being passed over.
proc count_markers {report} {
  set file [open $report]
  set lines [split [string trimright [read $file] \n] \n]
  close $file
  set markers 0
  set expected type
  foreach line $lines {
    if {$expected eq "type" && [regexp {^violation type: \S} $line]} {
      set expected srcs
    } elseif {$expected eq "srcs" && [regexp {^\tsrcs: } $line]} {
      set expected bbox
    } elseif {$expected eq "bbox" && [regexp {^\tbbox = \(.*\) on Layer \S+$} $line]} {
      set expected type
      incr markers
    } else {
      error "eco: $report has an unexpected line: $line"
    }
  }
  if {$expected ne "type"} {
    error "eco: $report ends inside a marker"
  }
  return $markers
}
set route_drc $::env(REPORTS_DIR)/5_route_drc.rpt
set markers_before [count_markers $route_drc]
puts "eco: $markers_before router violations in the routed database"

# STATE BEFORE REPAIR
remove_fillers
proc placement {inst} {
  return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
proc connections {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    dict set nets [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  return $nets
}
set placed [dict create]
set connected [dict create]
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [placement $inst]
  dict set connected [$inst getName] [connections $inst]
}

# Only new, resized and moved cells are legalized. Every other cell keeps its
# site, so that its routed pins stay where the wires end.
proc legalize {} {
  global block placed
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $placed $name]
        && [dict get $placed $name] eq [placement $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

global_route -start_incremental

# REPAIR
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
# The routed database keeps the guides of the first global route, which no
# longer reach every pin of a net that repair has changed since (RSZ-0074 when
# a net is rebuffered from them). Setup is therefore repaired by Vt swap and
# sizing only.
repair_timing_helper -setup -sequence vt_swap,sizeup
repair_timing_helper -hold

# Hold repair can stop with a few endpoints still failing (RSZ-0064). Each of
# them gets a buffer of the first Vt in front of its pin.
set mends 0
foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
  set pin [$path pin]
  if {[get_property $pin is_port]} {
    error "eco: hold fails at port [get_full_name $pin], which no buffer mends"
  }
  set load [$block findInst [get_full_name [get_cells -of_objects $pin]]]
  lassign [$load getLocation] x y
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $pin \
    -location [list [expr {double($x) / $scale}] [expr {double($y) / $scale}]] \
    -buffer_name hold_mend_$mends -net_name hold_mend_net_$mends
  incr mends
}
puts "eco: $mends hold endpoints mended after repair"
legalize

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
  legalize
  puts [format "eco: core reset synchronizer at %.1f ps, given %s from %s" \
    $sync_slack $master_name [$port_buffer getName]]
}

# CHANGED NETS
# A net is laid again when one of its cells is new, resized or moved, or when
# a pin joined or left it.
set reroute [dict create]
proc mark {name} {
  global block reroute
  if {$name eq ""} return
  set net [$block findNet $name]
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set reroute $name $net
  }
}
array set changes {new 0 resized 0 moved 0 removed 0}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set nets [connections $inst]
  if {![dict exists $placed $name]} {
    incr changes(new)
    dict for {term net} $nets { mark $net }
    continue
  }
  lassign [dict get $placed $name] master location orient
  if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
    incr changes(moved)
    dict for {term net} $nets { mark $net }
  } elseif {$master ne [[$inst getMaster] getName]} {
    incr changes(resized)
    dict for {term net} $nets { mark $net }
  }
  set nets_before [dict get $connected $name]
  dict for {term net} $nets {
    if {![dict exists $nets_before $term] || [dict get $nets_before $term] ne $net} {
      mark $net
      if {[dict exists $nets_before $term]} {
        mark [dict get $nets_before $term]
      }
    }
  }
}
dict for {name nets} $connected {
  if {[$block findInst $name] eq "NULL"} {
    incr changes(removed)
    dict for {term net} $nets { mark $net }
  }
}
set changed_nets [dict size $reroute]

# The nets of the router's last violations are laid again too.
set drc_file [open $route_drc]
foreach source [regexp -all -inline {net:[^ \t\n]+} [read $drc_file]] {
  mark [string range $source 4 end]
}
close $drc_file

dict for {name net} $reroute {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: $changes(new) cells added, $changes(resized) resized, $changes(moved) moved,\
  $changes(removed) removed, $changed_nets nets changed,\
  [expr {[dict size $reroute] - $changed_nets}] more at the router's violations"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# GUIDES
# The detailed router lays again every net that has guides, and the routed
# database keeps those of the first global route on all of them. Each net that
# keeps its wires gives its guides up, and they are kept here in case the
# router has to take the net as well.
set saved_guides [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides [list [$guide getLayer] [$guide getViaLayer] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isCongested]]
  }
  dict set saved_guides [$net getName] $guides
  $net clearGuides
}
set routed_nets 0
dict for {name net} $reroute {
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[llength [$net getGuides]] == 0} {
    error "eco: $name has neither wires nor guides"
  }
  incr routed_nets
}
puts "eco: $routed_nets nets go to the detailed router"

# DETAILED ROUTE
# Pin access is recomputed for every cell, and a pin of an untouched net can
# come out without an access point (DRT-1231). Such a net loses its wires,
# gets its guides back, and the route runs again.
set eco_drc $::env(REPORTS_DIR)/5_5_eco_route_drc.rpt
set route_args [list -output_drc $eco_drc -verbose 1]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
file delete $eco_drc
set attempt 1
while {[catch {tee -variable route_log [list detailed_route {*}$route_args]} message]} {
  set lines [regexp -all -inline -line {^.*DRT-1231.*$} $route_log]
  if {$lines eq "" || $attempt == 3} {
    error "eco: detailed route failed: $message"
  }
  set nets {}
  foreach word [regexp -all -inline {\S+} [join $lines]] {
    set word [string trimright $word .,:;]
    set iterm [$block findITerm $word]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    } elseif {[$block findNet $word] ne "NULL"} {
      lappend nets [$block findNet $word]
    }
  }
  if {$nets eq ""} {
    error "eco: no net found in $lines"
  }
  foreach net [lsort -unique $nets] {
    if {![dict exists $saved_guides [$net getName]]} {
      error "eco: [$net getName] has no access point and no saved guides"
    }
    odb::dbWire_destroy [$net getWire]
    foreach guide [dict get $saved_guides [$net getName]] {
      lassign $guide layer via_layer x_min y_min x_max y_max congested
      odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x_min $y_min $x_max $y_max] $congested
    }
    dict unset saved_guides [$net getName]
    puts "eco: [$net getName] is routed again for a pin without access"
  }
  incr attempt
}
if {![design_is_routed]} {
  error "eco: the design has unrouted nets after the detailed route"
}
if {[check_antennas -report_file $::env(REPORTS_DIR)/5_5_eco_route_antennas.log]} {
  error "eco: the detailed route left antenna violations"
}

# ROUTER VIOLATIONS AFTER
set markers_after [count_markers $eco_drc]
puts "eco: $markers_after router violations after the ECO, $markers_before before"
if {$markers_after > $markers_before} {
  error "eco: the ECO raised the router's violations from $markers_before to $markers_after"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# RESULT
# The database is written under a provisional name for the extraction, and
# takes its stage name only once timing has been read from it. A corner that
# fails after the ECO must not fail by more than before it.
set unchecked $::env(RESULTS_DIR)/5_5_eco_route-unchecked.odb
write_db $unchecked
extract_spef $unchecked $::env(RESULTS_DIR)/5_5_eco_route.spef
read_parasitics $::env(RESULTS_DIR)/5_5_eco_route.spef
set slacks_after [report_slack "after ECO"]
foreach {corner setup hold} $slacks_before {corner_after setup_after hold_after} $slacks_after {
  if {($setup_after < 0 && $setup_after < $setup) || ($hold_after < 0 && $hold_after < $hold)} {
    error "eco: $corner timing is worse after the ECO, kept in $unchecked"
  }
}
file rename -force $unchecked $::env(RESULTS_DIR)/5_5_eco_route.odb
