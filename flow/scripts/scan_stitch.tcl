set block [ord::get_db_block]
set db [ord::get_db]
set core_box [$block getCoreArea]

# CHAINS
# Chains 0 to 6 run on core_clk and chain 7 on hclk, so no chain crosses a clock. A chain
# never ends on a synchronizer's first stage, whose output must feed only the second.
set core_chains {0 1 2 3 4 5 6}
set hclk_chain 7
set first_stage_pattern {*stage1_q*}
set band_height [expr {5 * [$block getDbUnitsPerMicron]}]

proc clock_port {net} {
  global clock_port_of
  set name [$net getName]
  if {[info exists clock_port_of($name)]} {
    return $clock_port_of($name)
  }
  set port ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set port [$bterm getName]
    }
  }
  if {$port eq ""} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {[string match ICG* $master_name]} {
        set port [clock_port [[$inst findITerm CLK] getNet]]
      } elseif {[regexp {^(BUF|INV|CKINV)} $master_name]} {
        set port [clock_port [[$inst findITerm A] getNet]]
      } else {
        error "scan_stitch: clock net $name is driven by [$inst getName] ($master_name)"
      }
    }
  }
  if {$port eq ""} {
    error "scan_stitch: clock net $name has no source"
  }
  set clock_port_of($name) $port
  return $port
}

# Rows of band_height, walked west to east and back.
proc snake_order {flops band_height} {
  set ordered {}
  set bands {}
  foreach flop [lsort -integer -index 2 $flops] {
    dict lappend bands [expr {[lindex $flop 2] / $band_height}] $flop
  }
  set east 1
  foreach band [lsort -integer [dict keys $bands]] {
    set row [lsort -integer -index 1 [dict get $bands $band]]
    if {!$east} {
      set row [lreverse $row]
    }
    foreach flop $row {
      lappend ordered [lindex $flop 0]
    }
    set east [expr {!$east}]
  }
  return $ordered
}

# A buffer placed at the port, between the port and every other pin of its net.
proc add_port_buffer {bterm buffer_master core_box} {
  set block [ord::get_db_block]
  set name [string map {[ "" ] ""} [$bterm getName]]
  set port_net [$bterm getNet]
  set inst [odb::dbInst_create $block $buffer_master ${name}_buffer]
  set inner_net [odb::dbNet_create $block ${name}_buffered]
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $inner_net
  }
  if {[$bterm getIoType] eq "INPUT"} {
    [$inst findITerm A] connect $port_net
    [$inst findITerm Y] connect $inner_net
  } else {
    [$inst findITerm A] connect $inner_net
    [$inst findITerm Y] connect $port_net
  }
  set box [$bterm getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core_box xMin]), [$core_box xMax] - [$buffer_master getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core_box yMin]), [$core_box yMax] - [$buffer_master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc port_buffer {bterm} {
  set port_net [$bterm getNet]
  set iterms [$port_net getITerms]
  if {[llength $iterms] == 1} {
    set inst [[lindex $iterms 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      return $inst
    }
  }
  return ""
}

# SCAN FLOPS
set flops_of_port [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {![$inst isPlaced]} {
    error "scan_stitch: [$inst getName] is not placed"
  }
  set clock_net [[$inst findITerm CLK] getNet]
  if {$clock_net eq "NULL"} {
    error "scan_stitch: [$inst getName] has no clock"
  }
  lassign [$inst getLocation] x y
  dict lappend flops_of_port [clock_port $clock_net] [list $inst $x $y]
}
foreach port [dict keys $flops_of_port] {
  if {$port ni {core_clk hclk}} {
    error "scan_stitch: [llength [dict get $flops_of_port $port]] flops are clocked from $port"
  }
}
foreach port {core_clk hclk} {
  if {![dict exists $flops_of_port $port]} {
    error "scan_stitch: no scan flop on $port"
  }
}
set some_flop [lindex [dict get $flops_of_port core_clk] 0 0]
regsub {^SDFH[^_]*} [[$some_flop getMaster] getName] BUFx2 buffer_name
set buffer_master [$db findMaster $buffer_name]

# ORDER BY LOCATION
# core_clk flops are cut into vertical strips of equal count, one a chain.
set chain_flops [dict create]
set core_flops [lsort -integer -index 1 [dict get $flops_of_port core_clk]]
set strip_count [llength $core_chains]
for {set strip 0} {$strip < $strip_count} {incr strip} {
  set first [expr {$strip * [llength $core_flops] / $strip_count}]
  set last [expr {($strip + 1) * [llength $core_flops] / $strip_count - 1}]
  dict set chain_flops [lindex $core_chains $strip] [snake_order [lrange $core_flops $first $last] $band_height]
}
dict set chain_flops $hclk_chain [snake_order [dict get $flops_of_port hclk] $band_height]

dict for {chain flops} $chain_flops {
  set position [expr {[llength $flops] - 1}]
  while {$position > 0 && [string match $first_stage_pattern [[lindex $flops $position] getName]]} {
    incr position -1
  }
  if {[string match $first_stage_pattern [[lindex $flops $position] getName]]} {
    error "scan_stitch: chain $chain holds only synchronizer first stages"
  }
  set tail [lindex $flops $position]
  set flops [linsert [lreplace $flops $position $position] end $tail]
  dict set chain_flops $chain $flops
}

# SCAN ENABLE
set enable_port [$block findBTerm scan_en]
set enable_buffer [port_buffer $enable_port]
if {$enable_buffer eq ""} {
  set enable_buffer [add_port_buffer $enable_port $buffer_master $core_box]
}
set enable_net [[$enable_buffer findITerm Y] getNet]

# STITCH
set report_file [file join $::env(REPORTS_DIR) scan_chains.rpt]
set report [open $report_file w]
dict for {chain flops} $chain_flops {
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  if {$in_port eq "NULL" || $out_port eq "NULL"} {
    error "scan_stitch: scan_in\[$chain\] or scan_out\[$chain\] is missing"
  }

  set in_buffer [port_buffer $in_port]
  if {$in_buffer eq ""} {
    set in_buffer [add_port_buffer $in_port $buffer_master $core_box]
  }
  set previous_net [[$in_buffer findITerm Y] getNet]

  set length 0
  set previous_xy {}
  foreach inst $flops {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous_net
    set scan_enable [$inst findITerm SE]
    if {[$scan_enable getNet] ne $enable_net} {
      $scan_enable disconnect
      $scan_enable connect $enable_net
    }
    set output [$inst findITerm QN]
    set previous_net [$output getNet]
    if {$previous_net eq "NULL"} {
      set previous_net [odb::dbNet_create $block "[$inst getName]_scan"]
      $output connect $previous_net
    }
    set xy [$inst getLocation]
    if {[llength $previous_xy]} {
      set length [expr {$length + abs([lindex $xy 0] - [lindex $previous_xy 0]) + abs([lindex $xy 1] - [lindex $previous_xy 1])}]
    }
    set previous_xy $xy
  }

  # The RTL ties scan_out low. The tie, and its net when nothing else uses it, go.
  set out_buffer [port_buffer $out_port]
  if {$out_buffer eq ""} {
    set out_buffer [add_port_buffer $out_port $buffer_master $core_box]
  }
  set buffer_input [$out_buffer findITerm A]
  set tied_net [$buffer_input getNet]
  set tie ""
  foreach iterm [$tied_net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set tie [$iterm getInst]
    if {![string match TIE* [[$tie getMaster] getName]]} {
      error "scan_stitch: scan_out\[$chain\] is driven by [$tie getName], not a tie"
    }
  }
  $buffer_input disconnect
  $buffer_input connect $previous_net
  if {[llength [$tied_net getITerms]] <= 1 && [llength [$tied_net getBTerms]] == 0} {
    if {$tie ne ""} {
      odb::dbInst_destroy $tie
    }
    odb::dbNet_destroy $tied_net
  }

  set clock [expr {$chain == $hclk_chain ? "hclk" : "core_clk"}]
  set microns [expr {$length / [$block getDbUnitsPerMicron]}]
  puts "scan_stitch: chain $chain on $clock, [llength $flops] flops, $microns um from flop to flop"
  puts $report "chain $chain clock $clock flops [llength $flops] length_um $microns"
  puts $report "  scan_in\[$chain\]"
  foreach inst $flops {
    puts $report "  [string map {\\ {}} [$inst getName]]"
  }
  puts $report "  scan_out\[$chain\]"
}
close $report
puts "scan_stitch: chain order in $report_file"
