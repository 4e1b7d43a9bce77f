# PARASITICS
# Extraction rewrites every wire of the database that it reads, so it runs in
# a session of its own. The technology LEF gives the vias no resistance, and
# extraction reads it from the database, so each cut layer first takes the
# value of the platform's RC settings (kohm there, ohm in the database).
proc extract_spef {odb spef} {
  set file [open $::env(PLATFORM_DIR)/setRC.tcl]
  set vias [regexp -all -inline -line {^set_layer_rc -via (V\d) -resistance (\S+)} [read $file]]
  close $file
  if {[llength $vias] < 24} {
    error "eco: found [expr {[llength $vias] / 3}] via resistances in setRC.tcl"
  }
  set script $::env(OBJECTS_DIR)/5_4_eco_extract.tcl
  set file [open $script w]
  puts $file "read_db $odb"
  foreach {line layer kohm} $vias {
    puts $file "\[\[ord::get_db_tech\] findLayer $layer\] setResistance [expr {$kohm * 1000.0}]"
  }
  puts $file "define_process_corner -ext_model_index 0 X"
  puts $file "extract_parasitics -ext_model_file $::env(RCX_RULES)"
  puts $file "write_spef $spef"
  close $file
  file delete $spef
  exec {*}$::env(OPENROAD_CMD) -no_splash $script >@ stdout 2>@ stderr
}

# Every corner reads the one SPEF, because the kit's extraction rules have a
# single corner.
proc read_parasitics {spef} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

proc report_slack {label} {
  set slacks {}
  foreach corner $::env(CORNERS) {
    set setup [sta::worst_slack -corner $corner -max]
    set hold [sta::worst_slack -corner $corner -min]
    puts [format "eco: %s, %s setup %.1f ps, hold %.1f ps" $label $corner $setup $hold]
    lappend slacks $corner $setup $hold
  }
  puts [format "eco: %s, %d setup and %d hold endpoints fail" $label \
    [sta::endpoint_violation_count max] [sta::endpoint_violation_count min]]
  return $slacks
}

# VT SWAPS
# A cell of another Vt has the same outline and pins, so every wire stays as
# routed and the SPEF stays exact. Each swap is checked against that.
proc footprint {master} {
  set pins {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend pins [list [$mterm getName] [[$box getTechLayer] getName] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return [list [$master getWidth] [$master getHeight] [lsort $pins]]
}

proc cell_masters {} {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# Returns the swapped cells as a list of name, old master and new master.
proc check_swaps {masters} {
  set block [ord::get_db_block]
  if {[llength [$block getInsts]] != [dict size $masters]} {
    error "eco: cells were added or removed"
  }
  set swaps {}
  foreach inst [$block getInsts] {
    set before [dict get $masters [$inst getName]]
    set master [$inst getMaster]
    if {$before eq [$master getName]} continue
    if {[footprint [[ord::get_db] findMaster $before]] ne [footprint $master]} {
      error "eco: [$inst getName] changed from $before to [$master getName], whose outline or pins differ"
    }
    lappend swaps [list [$inst getName] $before [$master getName]]
  }
  return $swaps
}

# The global router follows every master swap, and it crashes on one unless
# its incremental mode has been started.
proc start_swaps {} {
  global_route -start_incremental
}

# A lib cell of the given name, one of the corners' copies, for replace_cell.
proc lib_cell {name} {
  set cells [get_lib_cells -quiet */$name]
  if {[llength $cells] == 0} {
    return ""
  }
  return [lindex $cells 0]
}

# WIRES
# The resizer's own swaps (repair_timing -sequence vt_swap) were seen to
# destroy the wires of nets near the cells that it tried, so every net's wire
# is compared before the database is written.
proc wire_lengths {} {
  set lengths [dict create]
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    dict set lengths [$net getName] [expr {$wire eq "NULL" ? 0 : [$wire length]}]
  }
  return $lengths
}

proc check_wires {lengths} {
  set changed {}
  dict for {name length} [wire_lengths] {
    if {![dict exists $lengths $name] || [dict get $lengths $name] != $length} {
      lappend changed $name
    }
  }
  if {[llength $changed] > 0} {
    error "eco: [llength $changed] nets lost or changed their wires (first [lindex $changed 0])"
  }
}
