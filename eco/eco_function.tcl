source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_start.odb 6_0_start.sdc
set block [ord::get_db_block]
set db [ord::get_db]
set scale [$block getDbUnitsPerMicron]
set_propagated_clock [all_clocks]
source $::env(FLOW_DIR)/scripts/eco_util.tcl

proc fail {message} {
  error "eco-function: $message"
}

proc um {value} {
  global scale
  return [expr {double($value) / $scale}]
}

# BASE STATE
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
puts "eco-function: [dict size $placed] cells in the start database"

global_route -start_incremental

# NETS BY QUERY
# A port's logic net is the first net behind its chain of port and hold
# buffers, where the design's own logic reads it.
proc is_buffer {inst} {
  return [regexp {^(BUF|HB)[^_]*_ASAP7} [[$inst getMaster] getName]]
}
proc loads {net} {
  set result {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend result $iterm
    }
  }
  return $result
}
proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}
proc logic_net {port} {
  global block
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    fail "no port $port"
  }
  set net [$bterm getNet]
  for {set depth 0} {$depth < 8} {incr depth} {
    set sinks [loads $net]
    if {[llength $sinks] != 1 || ![is_buffer [[lindex $sinks 0] getInst]]} {
      break
    }
    set net [[[[lindex $sinks 0] getInst] findITerm Y] getNet]
  }
  if {$net eq [$bterm getNet]} {
    fail "port $port has no buffer"
  }
  return $net
}

set inputs [dict create]
foreach port {haddr[7] haddr[6] haddr[5] haddr[4] haddr[3] haddr[2] hwrite hsel htrans[1] hready hresetn} {
  set net [logic_net $port]
  dict set inputs $port $net
  puts "eco-function: $port is read from [$net getName] ([llength [loads $net]] loads)"
}

# REGISTERS OF 1.2
# The hreadyout register stores its value, and its QN reaches the port through
# one inverter and the port buffer. The check follows that chain back from the
# port and counts the inversions.
set ready_reg [$block findInst {u_ahb_regs.hreadyout$_SDFF_PN1_}]
if {$ready_reg eq "NULL" || ![string match SDFH* [[$ready_reg getMaster] getName]]} {
  fail "the hreadyout register is missing or not an SDFH cell"
}
set ready_qn [[$ready_reg findITerm QN] getNet]
set ready_d_old [[$ready_reg findITerm D] getNet]
set hclk_leaf [[$ready_reg findITerm CLK] getNet]
set net [[$block findBTerm hreadyout] getNet]
set inversions 0
for {set depth 0} {$depth < 8 && $net ne $ready_qn} {incr depth} {
  set source [driver $net]
  if {$source eq "" || ![regexp {^(BUF|HB|INV)} [[[$source getInst] getMaster] getName]]} {
    fail "hreadyout is not driven from the register's QN through buffers and inverters"
  }
  if {[string match INV* [[[$source getInst] getMaster] getName]]} {
    incr inversions
  }
  set net [[[$source getInst] findITerm A] getNet]
}
if {$net ne $ready_qn || $inversions % 2 != 1} {
  fail "hreadyout is not the inverse of the register's QN"
}

# The tie cell that holds hresp at OKAY
set hresp_net [[$block findBTerm hresp] getNet]
set tie [driver $hresp_net]
if {$tie eq "" || ![string match TIELO* [[[$tie getInst] getMaster] getName]]} {
  fail "hresp is not driven by a tie cell"
}
set tie [$tie getInst]
if {[llength [$hresp_net getITerms]] != 1} {
  fail "hresp's net has other cells than its tie"
}
set tie_name [$tie getName]
set tie_location [$tie getLocation]

# NEW LOGIC
proc new_cell {name master} {
  global block db
  set lib_master [$db findMaster $master]
  if {$lib_master eq "NULL"} {
    fail "no master $master"
  }
  return [odb::dbInst_create $block $lib_master $name]
}
proc new_net {name} {
  global block
  return [odb::dbNet_create $block $name]
}
proc join_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    fail "[$inst getName] has no pin $pin"
  }
  $iterm connect $net
}

# Each gate: name, master, and input pins with their nets. hresp_q is a scan
# flip-flop that stores the inverse, so its QN is the register.
set gates {
  eco_write_high  OR2x2_ASAP7_75t_R   {A haddr[6] B haddr[5]}
  eco_write_ro    AND2x2_ASAP7_75t_R  {A hwrite B eco_write_high}
  eco_gap_split   XOR2x1_ASAP7_75t_R  {A haddr[6] B haddr[5]}
  eco_gap_low     OR3x1_ASAP7_75t_R   {A haddr[6] B haddr[3] C haddr[2]}
  eco_gap         AND3x1_ASAP7_75t_R  {A haddr[4] B eco_gap_split C eco_gap_low}
  eco_refused     OR3x1_ASAP7_75t_R   {A haddr[7] B eco_write_ro C eco_gap}
  eco_taken       AND4x1_ASAP7_75t_R  {A hsel B htrans[1] C hready D hresetn}
  eco_refuse_n    NAND2x1_ASAP7_75t_R {A eco_taken B eco_refused}
  eco_ready_d     AND2x2_ASAP7_75t_R  {A ready_d_old B eco_refuse_n}
  eco_hresp_held  NAND3x1_ASAP7_75t_R {A hresetn B eco_hresp_q C ready_qn}
  eco_hresp_d     AND2x2_ASAP7_75t_R  {A eco_refuse_n B eco_hresp_held}
  eco_hresp_port  BUFx2_ASAP7_75t_L   {A eco_hresp_q}
}
set nets [dict create ready_d_old $ready_d_old ready_qn $ready_qn eco_hresp_q [new_net eco_hresp_q_net]]
dict for {port net} $inputs {
  dict set nets $port $net
}
set new_cells {}
foreach {name master pins} $gates {
  set inst [new_cell $name $master]
  if {$name eq "eco_hresp_port"} {
    dict set nets $name $hresp_net
  } else {
    dict set nets $name [new_net ${name}_net]
  }
  join_pin $inst Y [dict get $nets $name]
  lappend new_cells $inst
}
foreach {name master pins} $gates {
  set inst [$block findInst $name]
  foreach {pin source} $pins {
    if {![dict exists $nets $source]} {
      fail "$name reads $source, which is neither a port nor a new gate"
    }
    join_pin $inst $pin [dict get $nets $source]
  }
}

odb::dbInst_destroy $tie

# SCAN
# hresp_q joins the hclk chain right after hreadyout_q, on the same leaf and
# scan enable net, and takes over the link to the flop that followed it.
set hresp_reg [new_cell eco_hresp_q SDFHx1_ASAP7_75t_L]
join_pin $hresp_reg CLK $hclk_leaf
join_pin $hresp_reg D [dict get $nets eco_hresp_d]
join_pin $hresp_reg QN [dict get $nets eco_hresp_q]
join_pin $hresp_reg SE [[$ready_reg findITerm SE] getNet]
set next_scan {}
foreach iterm [$ready_qn getITerms] {
  if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
    lappend next_scan $iterm
  }
}
if {[llength $next_scan] != 1} {
  fail "hreadyout_q feeds [llength $next_scan] scan inputs, not one"
}
set next_scan [lindex $next_scan 0]
set next_reg [[$next_scan getInst] getName]
$next_scan disconnect
$next_scan connect [dict get $nets eco_hresp_q]
join_pin $hresp_reg SI $ready_qn
lappend new_cells $hresp_reg

[$ready_reg findITerm D] disconnect
join_pin $ready_reg D [dict get $nets eco_ready_d]
foreach inst $new_cells {
  foreach net {VDD VSS} {
    join_pin $inst $net [$block findNet $net]
  }
}
puts "eco-function: [llength $new_cells] cells added, $tie_name removed"

# PLACEMENT
# Each new cell starts at the centre of the base pins that it reaches, and
# hresp_q at the hresp pin. The detailed placer then moves only the new cells,
# onto sites that only fillers held.
# An input counts at its net's driver and an output at its base loads.
proc pin_centre {inst} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    foreach other [$net getITerms] {
      set owner [$other getInst]
      if {$owner eq $inst || [string match eco_* [$owner getName]]} continue
      if {[$iterm isInputSignal] && ![$other isOutputSignal]} continue
      lassign [$other getAvgXY] ok x y
      if {$ok} {
        lappend xs $x
        lappend ys $y
      }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  if {[llength $xs] == 0} {
    return ""
  }
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}
set targets [dict create]
foreach inst $new_cells {
  dict set targets [$inst getName] [pin_centre $inst]
}
set pin_box [[[$block findBTerm hresp] getBPins] getBBox]
dict set targets eco_hresp_port [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [$pin_box yMax]]
set known [lsearch -all -inline -not [dict values $targets] {}]
set centre [list [expr {[tcl::mathop::+ {*}[lmap xy $known {lindex $xy 0}]] / [llength $known]}] \
                 [expr {[tcl::mathop::+ {*}[lmap xy $known {lindex $xy 1}]] / [llength $known]}]]
foreach inst $new_cells {
  set xy [dict get $targets [$inst getName]]
  if {$xy eq ""} {
    set xy $centre
  }
  $inst setLocation {*}$xy
  $inst setPlacementStatus PLACED
}

# Fillers within 12 um of any new cell leave, and those that no new cell
# covers afterwards come back under their own names.
set margin [expr {12 * $scale}]
set window_fill {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
  set box [$inst getBBox]
  foreach cell $new_cells {
    lassign [$cell getLocation] x y
    if {[$box xMax] > $x - $margin && [$box xMin] < $x + $margin
        && [$box yMax] > $y - $margin && [$box yMin] < $y + $margin} {
      lappend window_fill [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
      odb::dbInst_destroy $inst
      break
    }
  }
}
puts "eco-function: [llength $window_fill] fillers lifted around the new cells"

set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $placed [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

proc overlaps {box other} {
  return [expr {[$box xMax] > [$other xMin] && [$box xMin] < [$other xMax]
                && [$box yMax] > [$other yMin] && [$box yMin] < [$other yMax]}]
}
set covered 0
set under_cells {}
foreach fill $window_fill {
  lassign $fill name master location orient
  set inst [new_cell $name $master]
  $inst setOrient $orient
  $inst setLocation {*}$location
  set box [$inst getBBox]
  set hit 0
  foreach cell $new_cells {
    if {[overlaps $box [$cell getBBox]]} {
      set hit 1
      break
    }
  }
  if {$hit} {
    lappend under_cells [list $master $orient [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbInst_destroy $inst
    incr covered
  } else {
    $inst setPlacementStatus PLACED
  }
}
puts "eco-function: $covered fillers under the new cells removed"

foreach inst $new_cells {
  lassign [$inst getLocation] x y
  lassign [dict get $targets [$inst getName]] tx ty
  if {$tx eq ""} {
    lassign $centre tx ty
  }
  puts [format "eco-function: %-16s %-22s at %7.3f %7.3f, %5.1f um from its target" [$inst getName] \
    [[$inst getMaster] getName] [um $x] [um $y] [um [expr {abs($x - $tx) + abs($y - $ty)}]]]
}
set port_cell [$block findInst eco_hresp_port]
set box [$port_cell getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set distance [um [expr {hypot(([$box xMin] + [$box xMax]) / 2 - $pin_x, ([$box yMin] + [$box yMax]) / 2 - [$pin_box yMax])}]]
if {$distance > 10} {
  fail [format "the hresp port buffer lies %.1f um from its pin" $distance]
}

# BASE CELLS UNMOVED
set moved 0
dict for {name before} $placed {
  if {$name eq $tie_name} continue
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set master [lindex $before 0]
    if {[[$db findMaster $master] getType] eq "CORE_SPACER"} continue
    fail "$name was removed"
  }
  if {[placement $inst] ne $before} {
    incr moved
    puts "eco-function: $name moved"
  }
}
if {$moved > 0} {
  fail "$moved base cells moved"
}

# CHANGED NETS
set reroute [dict create]
proc mark {name} {
  global block reroute
  if {$name eq ""} return
  set net [$block findNet $name]
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set reroute $name $net
  }
}
proc mark_changes {} {
  global block placed connected
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
    set nets [connections $inst]
    if {![dict exists $placed $name]} {
      dict for {term net} $nets { mark $net }
      continue
    }
    set before [dict get $connected $name]
    dict for {term net} $nets {
      if {![dict exists $before $term] || [dict get $before $term] ne $net} {
        mark $net
        if {[dict exists $before $term]} {
          mark [dict get $before $term]
        }
      }
    }
  }
}
mark_changes
mark [$hresp_net getName]
set changed_nets [dict size $reroute]

dict for {name net} $reroute {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco-function: $changed_nets nets changed: [lsort [dict keys $reroute]]"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_function.rpt

# HOLD AND SLEW ON THE NEW PATHS
# Checked on the global route at every corner, with the flow's hold margin
# less 5 ps. An endpoint below it on a path through a new cell gets a buffer
# of its own in front of its pin, and the changed nets route again.
estimate_parasitics -global_routing
proc new_outputs {} {
  global block
  set pins {}
  foreach inst [$block getInsts] {
    if {![string match eco_* [$inst getName]] || [[$inst getMaster] getType] eq "CORE_SPACER"} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  return $pins
}
proc hold_failures {} {
  set endpoints {}
  foreach corner $::env(CORNERS) {
    foreach pin [new_outputs] {
      foreach path [find_timing_paths -path_delay min -corner $corner -through $pin -group_path_count 20 -endpoint_path_count 1] {
        if {[get_property $path slack] < $::env(HOLD_SLACK_MARGIN) - 5} {
          lappend endpoints [get_full_name [$path pin]]
        }
      }
    }
  }
  return [lsort -unique $endpoints]
}
set mends 0
set hold_endpoints [hold_failures]
if {[llength $hold_endpoints] > 0} {
  global_route -start_incremental
  foreach name $hold_endpoints {
    set pin [get_pins $name]
    if {[get_property $pin is_port]} {
      fail "hold fails at port $name"
    }
    set load [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    lassign [$load getLocation] x y
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin -location [list [um $x] [um $y]] \
      -buffer_name eco_hold_$mends -net_name eco_hold_net_$mends
    incr mends
  }
  foreach inst [$block getInsts] {
    if {[dict exists $placed [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  mark_changes
  dict for {name net} $reroute {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  estimate_parasitics -global_routing
}
puts "eco-function: $mends hold buffers on the new paths: $hold_endpoints"
foreach corner $::env(CORNERS) {
  foreach pin [new_outputs] {
    foreach check {max min} {
      foreach path [find_timing_paths -path_delay $check -corner $corner -through $pin -group_path_count 1] {
        set slack [get_property $path slack]
        puts [format "eco-function: %s %s slack %.1f ps through %s" $corner $check $slack [get_full_name $pin]]
        if {$slack < 0} {
          fail "timing fails through [get_full_name $pin]"
        }
      }
    }
  }
}
tee -variable violators {report_check_types -max_slew -max_capacitance -max_fanout -violators}
if {[regexp {eco_|hresp} $violators]} {
  fail "slew, capacitance or fanout fails on a new net"
}

# ROUTED NETS
# Every net keeps its guides, so the router may move an untouched wire that
# stands in the way of a new one. The changed nets have none left to keep.
set routed_nets 0
dict for {name net} $reroute {
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[llength [$net getGuides]] == 0} {
    fail "$name has neither wires nor guides"
  }
  incr routed_nets
}
puts "eco-function: $routed_nets changed nets go to the detailed router"

# NON-DEFAULT RULES
# The tree's root nets carry the tree builder's non-default rules: the default
# width, twice the default spacing. Read back from the routed 1.2 database, the
# router judges those wires by that spacing against the supply rails and the
# cells' own shapes, finds 114 spacing markers on M1 and M2 that the 1.2 route
# ended without, and re-lays 32 clock nets and their neighbours to clear them
# (R14). The ECO routes none of those nets, so their rules take the default
# spacing while the router runs, and their own back after it.
# The router writes every net back, and those nets' segments then lose the
# reference to their rule, so that the DEF marks them TAPER while their shapes
# stay. Each of those nets' wires is therefore copied, unattached, before the
# route. After it, a net whose DEF entry is unchanged but for TAPER gets its
# copy back, and any other difference fails the ECO, since such a wire would
# have been laid at the default spacing. At the end every entry must equal
# the one before the route.
proc def_entries {file names} {
  write_def $file
  set handle [open $file]
  set text [read $handle]
  close $handle
  file delete $file
  set start [string first "\nNETS " $text]
  set entries [dict create]
  foreach name $names {
    set from [string first "\n    - $name " $text $start]
    if {$from < 0} {
      fail "$name is not in the DEF of the route"
    }
    set to [string first ";\n" $text $from]
    dict set entries $name [string range $text $from $to]
  }
  return $entries
}
proc untapered {entry} {
  regsub -all { TAPERRULE \S+| TAPER} $entry {} entry
  return $entry
}
set rule_copies [dict create]
set rule_spacings [dict create]
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL"} continue
  if {[dict exists $reroute [$net getName]]} {
    fail "[$net getName] changes and has the non-default rule [$rule getName]"
  }
  if {[$net getWire] eq "NULL"} {
    fail "[$net getName] has a non-default rule and no wire"
  }
  set copy [odb::dbWire_create $block 0]
  $copy append [$net getWire]
  dict set rule_copies [$net getName] $copy
  if {[dict exists $rule_spacings [$rule getName]]} continue
  set spacings {}
  foreach layer [[$db getTech] getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    set layer_rule [$rule getLayerRule $layer]
    if {$layer_rule eq "NULL"} continue
    lappend spacings $layer_rule [$layer_rule getSpacing]
    $layer_rule setSpacing [$layer getSpacing]
  }
  dict set rule_spacings [$rule getName] $spacings
}
set rule_def $::env(OBJECTS_DIR)/6_0_eco_function_rules.def
set rule_entries [def_entries $rule_def [dict keys $rule_copies]]
puts "eco-function: [dict size $rule_spacings] non-default rules of [dict size $rule_copies] untouched nets take the default spacing for the route"
proc restore_rules {} {
  global block rule_copies rule_spacings rule_entries rule_def
  dict for {name spacings} $rule_spacings {
    foreach {layer_rule spacing} $spacings {
      $layer_rule setSpacing $spacing
    }
  }
  set after [def_entries $rule_def [dict keys $rule_copies]]
  set moved {}
  set tapered 0
  dict for {name copy} $rule_copies {
    set entry [dict get $after $name]
    if {$entry eq [dict get $rule_entries $name]} {
      odb::dbWire_destroy $copy
      continue
    }
    if {[untapered $entry] ne [untapered [dict get $rule_entries $name]]} {
      lappend moved $name
      continue
    }
    set net [$block findNet $name]
    odb::dbWire_destroy [$net getWire]
    $copy attach $net
    incr tapered
  }
  if {$moved ne ""} {
    fail "the route changed the wires of [llength $moved] nets with a non-default rule: $moved"
  }
  if {[def_entries $rule_def [dict keys $rule_copies]] ne $rule_entries} {
    fail "the wires of the nets with a non-default rule differ from the 1.2 wires after their copies came back"
  }
  puts "eco-function: $tapered nets with a non-default rule got their 1.2 wires back, the router had only dropped their rule"
}

# DETAILED ROUTE
# Pin access is recomputed for every cell, and a pin of an untouched net can
# come out without an access point (DRT-1231). Such a net loses its wires, and
# the route runs again.
set drc_report $::env(REPORTS_DIR)/6_0_eco_function_drc.rpt
set route_args [list -output_drc $drc_report -verbose 1 -drc_report_iter_step 1]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
# Violations that the router cannot clear stay from the third pass on, so the
# route stops after 20 passes rather than the router's default of 64.
if {![env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION]} {
  lappend route_args -droute_end_iter 20
}
file delete $drc_report
set attempt 1
set access_nets {}
while {[catch {tee -variable route_log [list detailed_route {*}$route_args]} message]} {
  set lines [regexp -all -inline -line {^.*DRT-1231.*$} $route_log]
  if {$lines eq "" || $attempt == 3} {
    fail "detailed route failed: $message"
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
    fail "no net found in $lines"
  }
  foreach net [lsort -unique $nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend access_nets [$net getName]
    puts "eco-function: [$net getName] is routed again for a pin without access (DRT-1231)"
  }
  incr attempt
}
restore_rules
if {![design_is_routed]} {
  fail "unrouted nets after the detailed route"
}
set markers 0
if {[file exists $drc_report]} {
  set markers [regexp -all -line {^violation type:} [read [open $drc_report]]]
}
puts "eco-function: $markers router violations, [llength $access_nets] untouched nets routed again: $access_nets"
if {$markers > 0} {
  orfs_write_db $::env(RESULTS_DIR)/6_0_eco_function_failed.odb
  fail "the detailed route left $markers violations, kept in 6_0_eco_function_failed.odb"
}
if {[check_antennas -report_file $::env(REPORTS_DIR)/6_0_eco_function_antennas.log]} {
  fail "the detailed route left antenna violations"
}

# FILL AND RESULT
# The flow's filler placement takes the existing fillers for free space, so
# the sites that the removed fillers left beside the new cells are filled one
# site at a time, in the removed filler's Vt.
set fills 0
foreach gap $under_cells {
  lassign $gap master orient x_min y_min x_max y_max
  regexp {_ASAP7_75t_(\w+)$} $master -> flavour
  set site_fill [$db findMaster FILLERxp5_ASAP7_75t_$flavour]
  if {$site_fill eq "NULL"} {
    fail "no one-site filler for $master"
  }
  set step [$site_fill getWidth]
  if {($x_max - $x_min) % $step != 0} {
    fail "$master is not a whole number of sites wide"
  }
  for {set x $x_min} {$x < $x_max} {incr x $step} {
    set free 1
    foreach cell $new_cells {
      set box [$cell getBBox]
      if {$x + $step > [$box xMin] && $x < [$box xMax] && $y_max > [$box yMin] && $y_min < [$box yMax]} {
        set free 0
        break
      }
    }
    if {$free} {
      set inst [odb::dbInst_create $block $site_fill eco_fill_$fills]
      $inst setOrient $orient
      $inst setLocation $x $y_min
      $inst setPlacementStatus PLACED
      incr fills
    }
  }
}
puts "eco-function: $fills one-site fillers beside the new cells"
global_connect
check_placement
set figures [open $::env(REPORTS_DIR)/6_0_eco_function.txt w]
puts $figures "cells_added [expr {[llength $new_cells] + $mends}]"
puts $figures "cells_removed 1 $tie_name"
puts $figures "fillers_removed $covered"
puts $figures "fillers_added $fills"
puts $figures "nets_routed [expr {[dict size $reroute] + [llength $access_nets]}]"
puts $figures "access_nets [llength $access_nets] $access_nets"
puts $figures "router_violations $markers"
close $figures
# CHAIN REPORT
# The 1.2 report with hresp_q after hreadyout_q, for the scan shift check.
set base_report [file join [file dirname $::env(REPORTS_DIR)] base scan_chains.rpt]
set file [open $base_report]
set lines [split [string trimright [read $file] \n] \n]
close $file
set ready_line "  [$ready_reg getName]"
set position [lsearch -exact $lines $ready_line]
if {$position < 0 || [lindex $lines [expr {$position + 1}]] ne "  $next_reg"} {
  fail "$base_report does not list $next_reg after [$ready_reg getName]"
}
set header [lindex [lsearch -all -regexp [lrange $lines 0 $position] {^chain }] end]
if {![regexp {^chain (\d+) clock hclk flops (\d+) length_um (\S+)$} [lindex $lines $header] -> chain count length]} {
  fail "hreadyout_q is not on the hclk chain of $base_report"
}
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc span {a b} {
  lassign [centre $a] ax ay
  lassign [centre $b] bx by
  return [um [expr {abs($ax - $bx) + abs($ay - $by)}]]
}
set next_inst [$block findInst $next_reg]
set length [expr {round($length - [span $ready_reg $next_inst] + [span $ready_reg $hresp_reg] + [span $hresp_reg $next_inst])}]
set lines [lreplace $lines $header $header "chain $chain clock hclk flops [expr {$count + 1}] length_um $length"]
set lines [linsert $lines [expr {$position + 1}] "  [$hresp_reg getName]"]
set file [open $::env(REPORTS_DIR)/scan_chains.rpt w]
puts $file [join $lines \n]
close $file
puts "eco-function: chain $chain has [expr {$count + 1}] flops with hresp_q after [$ready_reg getName]"

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
