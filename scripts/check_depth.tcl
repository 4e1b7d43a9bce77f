set address_pattern {gen_bank[*].u_sram_bank.addr_q*}
set accumulator_patterns {gen_lane[*].u_corr_lane.acc_re_q* gen_lane[*].u_corr_lane.acc_im_q*}
set scan_pins {SI SE}

proc read_design {path} {
  set platform_dir $::env(FLOW_HOME)/platforms/asap7
  if {[info exists ::env(PLATFORM_DIR)]} {
    set platform_dir $::env(PLATFORM_DIR)
  }
  if {[file extension $path] eq ".odb"} {
    read_db $path
  } else {
    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    foreach vt {R L SL} {
      read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    read_lef $platform_dir/lef/fakeram_256x128.lef
  }
  source $platform_dir/liberty_suppressions.tcl
  foreach vt {RVT LVT SLVT} {
    foreach library [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*] {
      read_liberty $library
    }
  }
  read_liberty $platform_dir/lib/NLDM/fakeram_256x128.lib
  if {[file extension $path] ne ".odb"} {
    read_verilog $path
    set top barometer_uge
    if {[info exists ::env(TOP)]} {
      set top $::env(TOP)
    }
    link_design $top
  }
}

# Only * is a wildcard, as in the sign-off configuration.
proc pattern_regexp {pattern} {
  set expression ""
  foreach part [split $pattern *] {
    lappend expression [regsub -all {[][\\.^$+?(){}|]} $part {\\&}]
  }
  return "^[join $expression .*]\$"
}

proc plain_name {inst} {
  return [string map {\\ {} / .} [sta::get_full_name $inst]]
}

# Per Liberty cell: stage outputs (clock to output), data inputs (setup checks, scan
# pins left out) and combinational arcs from each input.
proc cell_arcs {cell} {
  global arcs_of scan_pins
  set name [$cell name]
  if {[info exists arcs_of($name)]} {
    return $arcs_of($name)
  }
  set outputs {}
  set inputs {}
  set through [dict create]
  foreach arc_set [$cell timing_arc_sets] {
    set from [[$arc_set from] name]
    set to [[$arc_set to] name]
    switch -- [$arc_set role] {
      "Reg Clk to Q" - "Latch En to Q" {
        lappend outputs $to
      }
      setup {
        if {$to ni $scan_pins} {
          lappend inputs $to
        }
      }
      combinational {
        dict lappend through $from $to
      }
    }
  }
  set arcs_of($name) [list [lsort -unique $outputs] [lsort -unique $inputs] $through]
  return $arcs_of($name)
}

# Stages whose data inputs a stage's outputs reach through combinational logic.
proc successors {stage} {
  global successors_of
  if {[info exists successors_of($stage)]} {
    return $successors_of($stage)
  }
  set found {}
  set visited [dict create]
  set pending {}
  lassign [cell_arcs [$stage liberty_cell]] outputs
  foreach port $outputs {
    set pin [$stage find_pin $port]
    if {$pin ne "NULL" && [$pin net] ne "NULL"} {
      lappend pending [$pin net]
    }
  }
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[dict exists $visited $net]} continue
    dict set visited $net 1
    set pins [$net connected_pin_iterator]
    while {[$pins has_next]} {
      set pin [$pins next]
      if {![$pin is_load] || [$pin is_top_level_port]} continue
      set inst [$pin instance]
      set cell [$inst liberty_cell]
      if {$cell eq "NULL"} continue
      lassign [cell_arcs $cell] stage_outputs data_inputs through
      set port [$pin port_name]
      if {[llength $stage_outputs]} {
        if {$port in $data_inputs} {
          lappend found $inst
        }
      } elseif {[dict exists $through $port]} {
        foreach output [dict get $through $port] {
          set output_pin [$inst find_pin $output]
          if {$output_pin ne "NULL" && [$output_pin net] ne "NULL"} {
            lappend pending [$output_pin net]
          }
        }
      }
    }
    $pins finish
  }
  set successors_of($stage) [lsort -unique $found]
  return $successors_of($stage)
}

# Fewest register steps from the sources to every stage reached.
proc distances {sources} {
  set distance [dict create]
  foreach source $sources {
    dict set distance $source 0
  }
  set frontier $sources
  set step 0
  while {[llength $frontier]} {
    incr step
    set next {}
    foreach stage $frontier {
      foreach successor [successors $stage] {
        if {![dict exists $distance $successor]} {
          dict set distance $successor $step
          lappend next $successor
        }
      }
    }
    set frontier $next
  }
  return $distance
}

# Both ends count, so the planned pipeline (address register at stage 0, accumulator at
# stage 6) reads 7. Each accumulator bit takes its shortest path from each SRAM, and the
# deepest of these is held to the limit.
proc check {path limit} {
  global address_pattern accumulator_patterns
  read_design $path

  set address_registers {}
  set accumulators [dict create]
  set address_expression [pattern_regexp $address_pattern]
  set accumulator_expressions [lmap pattern $accumulator_patterns {pattern_regexp $pattern}]
  foreach inst [sta::network_leaf_instances] {
    set cell [$inst liberty_cell]
    if {$cell eq "NULL" || ![llength [lindex [cell_arcs $cell] 0]]} continue
    set name [plain_name $inst]
    if {[regexp $address_expression $name]} {
      lappend address_registers $inst
    }
    foreach expression $accumulator_expressions {
      if {[regexp $expression $name]} {
        dict set accumulators $inst $name
      }
    }
  }
  if {![llength $address_registers]} {
    error "no register matches $address_pattern"
  }
  if {![dict size $accumulators]} {
    error "no register matches $accumulator_patterns"
  }

  # SRAMs next to the address registers
  set from_address [distances $address_registers]
  set srams {}
  dict for {stage steps} $from_address {
    if {[get_property [$stage liberty_cell] is_memory]} {
      lappend srams $stage
    }
  }
  if {![llength $srams]} {
    error "no SRAM is reached from the address registers"
  }

  set deepest 0
  foreach sram [lsort -command {apply {{a b} {string compare [plain_name $a] [plain_name $b]}}} $srams] {
    set from_sram [distances [list $sram]]
    set reached 0
    set sram_deepest 0
    set sram_shallowest ""
    dict for {accumulator name} $accumulators {
      if {![dict exists $from_sram $accumulator]} continue
      incr reached
      set depth [expr {[dict get $from_address $sram] + [dict get $from_sram $accumulator] + 1}]
      if {$depth > $sram_deepest} {
        set sram_deepest $depth
        set deepest_name $name
      }
      if {$sram_shallowest eq "" || $depth < $sram_shallowest} {
        set sram_shallowest $depth
      }
    }
    if {!$reached} {
      error "[plain_name $sram] reaches no accumulator"
    }
    puts "depth: [plain_name $sram]: $reached accumulator bits, $sram_shallowest to $sram_deepest stages, deepest at $deepest_name"
    set deepest [expr {max($deepest, $sram_deepest)}]
  }
  puts "depth: $deepest register stages from the address registers to the accumulators, limit $limit"
  return [expr {$deepest <= $limit}]
}

# NETLIST names a netlist (.v) or a database (.odb). The exit code is 1 above the limit
# and 2 when the check cannot run, so that a test can expect exactly 1.
set limit 7
if {[info exists ::env(MAX_DEPTH)]} {
  set limit $::env(MAX_DEPTH)
}
if {[catch {check $::env(NETLIST) $limit} passed]} {
  puts "depth: ERROR: $passed"
  exit 2
}
if {!$passed} {
  puts "depth: FAIL: above $limit register stages"
  exit 1
}
puts "depth: PASS"
exit 0
