# Usage: $(ORFS) run RUN_SCRIPT=scripts/write_timing_views.tcl RUN_LOG_NAME_STEM=... CORNERS=slow \
#   VIEW_SDC=barometer_uge_func_slow.sdc VIEW_DIR=...
# VIEW_SDC is the resolved file of scripts/write_mode_sdc.tcl for mode func at the same corner.
# Writes barometer_uge_CORNER.lib (late) and barometer_uge_CORNER_early.lib into VIEW_DIR.

proc stop {text} {
  puts "write_timing_views: $text"
  exit 1
}

foreach name {CORNERS VIEW_SDC VIEW_DIR RESULTS_DIR OBJECTS_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
if {[llength $::env(CORNERS)] != 1} {
  stop "CORNERS must name one corner, not '$::env(CORNERS)'"
}
set corner $::env(CORNERS)
set view_dir [file normalize $::env(VIEW_DIR)]
set work $::env(OBJECTS_DIR)/views_$corner
file mkdir $view_dir $work

# DESIGN
# The corner's libraries alone: with both corners loaded, the fast view takes the slow
# clock-to-output.
foreach file $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $file
}
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

# CONSTRAINTS
# The resolved sign-off SDC without its driving cells, so every input, the clock ports
# included, is left at the transition of its driver and the arcs hold no driver delay.
# The output loads go too. write_timing_model builds each output table up from zero load,
# but OpenSTA keeps the reduced parasitics of the first timing update, and with the loads
# in them every table counts its load twice (12 ps on scan_out[4] at SS in run R07).
set stream [open $::env(VIEW_SDC)]
set lines [split [read $stream] \n]
close $stream
set kept [lsearch -all -inline -not -regexp $lines {^(set_driving_cell|set_load) }]
set given {}
foreach line $kept {
  if {[regexp {^set_input_transition .* \[get_ports \{([^\}]*)\}\]$} $line -> name]} {
    lappend given $name
  }
}
set view_sdc $work/view_$corner.sdc
set stream [open $view_sdc w]
puts $stream [join $kept \n]
close $stream
read_sdc $view_sdc
foreach port [get_ports -filter "direction == input"] {
  if {[get_full_name $port] ni $given} {
    stop "$::env(VIEW_SDC) gives no input transition for [get_full_name $port]"
  }
}

# DERATES
# write_timing_model characterises with the derates set aside, so they are put into the
# delays instead: every cell and net arc gets its early and late delay times its derate as
# an annotated value, and the derates are then removed. Only the forms that the block SDC
# uses are taken.
set factors [dict create early {cell 1.0 net 1.0} late {cell 1.0 net 1.0}]
set cell_factors [dict create]
foreach line $kept {
  if {![string match "set_timing_derate*" $line]} continue
  set pattern {^set_timing_derate((?: -(?:early|late|cell_delay|net_delay))+) ([0-9.]+)(?: \[get_lib_cells \{([^\}]*)\}\])?$}
  if {![regexp $pattern $line -> flags value cells]} {
    stop "derate in a form that this script does not take: $line"
  }
  set side [expr {"-early" in $flags ? "early" : "late"}]
  set types {}
  foreach flag {-cell_delay -net_delay} type {cell net} {
    if {$flag in $flags} {
      lappend types $type
    }
  }
  if {![llength $types]} {
    set types {cell net}
  }
  if {$cells eq ""} {
    foreach type $types {
      dict set factors $side $type $value
    }
  } elseif {$types eq "cell"} {
    foreach pattern $cells {
      dict set cell_factors [lindex [split $pattern /] end] $side $value
    }
  } else {
    stop "a lib-cell derate must be -cell_delay: $line"
  }
}

proc endpoint_slacks {} {
  set slacks [dict create]
  foreach pin [sta::endpoints] {
    dict set slacks [get_full_name $pin] [list [get_property $pin slack_max] [get_property $pin slack_min]]
  }
  return $slacks
}

# Calls body with edge, arc and the edge's early and late factors bound, for every arc
# that is not a timing check.
proc foreach_delay_arc {body} {
  upvar factors factors cell_factors cell_factors edge edge arc arc early early late late
  set vertices [sta::vertex_iterator]
  while {[$vertices has_next]} {
    set edges [[$vertices next] out_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      set role [$edge role]
      if {[sta::timing_role_is_check $role]} continue
      set type [expr {$role eq "wire" ? "net" : "cell"}]
      set early [dict get $factors early $type]
      set late [dict get $factors late $type]
      if {$type eq "cell"} {
        set cell [get_name [[[[$edge to] pin] instance] cell]]
        dict for {pattern sides} $cell_factors {
          if {[string match $pattern $cell]} {
            set early [expr {[dict exists $sides early] ? [dict get $sides early] : $early}]
            set late [expr {[dict exists $sides late] ? [dict get $sides late] : $late}]
          }
        }
      }
      foreach arc [$edge timing_arcs] {
        uplevel 1 $body
      }
    }
    $edges finish
  }
  $vertices finish
}

set derated [endpoint_slacks]
set scene [sta::cmd_scene]
set arcs 0
foreach_delay_arc {
  sta::set_arc_delay $edge $arc $scene min [expr {[$edge arc_delay $arc $scene min] * $early}]
  sta::set_arc_delay $edge $arc $scene max [expr {[$edge arc_delay $arc $scene max] * $late}]
  incr arcs
}
unset_timing_derate

# The annotated delays must give every endpoint the slack that it had with the derates,
# to 0.01 ps.
set worst 0.0
set differing {}
dict for {pin pair} [endpoint_slacks] {
  foreach value $pair reference [dict get $derated $pin] {
    if {[regexp -nocase {inf|nan} "$value $reference"]} {
      if {$value ne $reference} {
        lappend differing "$pin $reference/$value"
      }
      continue
    }
    set worst [expr {max($worst, abs($value - $reference))}]
    if {abs($value - $reference) > 0.01} {
      lappend differing "$pin [format %.3f/%.3f $reference $value]"
    }
  }
}
if {[llength $differing]} {
  stop "[llength $differing] endpoint slacks differ with the derates in the delays, first: [lrange $differing 0 4]"
}
puts [format "write_timing_views: %d arcs derated, %d endpoints keep their slacks within %.4f ps" \
  $arcs [dict size $derated] $worst]

# VIEWS
set late_lib $view_dir/barometer_uge_$corner.lib
set early_run $work/early_run_$corner.lib
write_timing_model -library_name barometer_uge_$corner -cell_name barometer_uge $late_lib

# The early run gives each arc its early delay on both sides, so that write_timing_model,
# which takes the latest clock-to-output, takes the earliest one.
foreach_delay_arc {
  sta::set_arc_delay $edge $arc $scene max [$edge arc_delay $arc $scene min]
}
write_timing_model -library_name barometer_uge_${corner}_early -cell_name barometer_uge $early_run

# EARLY VIEW
# The early run's outputs with the late view's inputs, whose hold arcs need late clocks.
proc read_lines {file} {
  set stream [open $file]
  set lines [split [read $stream] \n]
  close $stream
  return $lines
}

proc write_lines {file lines} {
  set stream [open $file w]
  puts -nonewline $stream [join $lines \n]
  close $stream
}

# Every pin group of a view by name. write_timing_model indents each pin, those of a bus
# included, by four spaces, and its attributes and groups by more.
proc pin_blocks {lines} {
  set blocks [dict create]
  set name ""
  foreach line $lines {
    if {[regexp {^    pin\("([^"]*)"\) \{$} $line -> name]} {
      set block {}
    }
    if {$name ne ""} {
      lappend block $line
      if {$line eq "    \}"} {
        dict set blocks $name $block
        set name ""
      }
    }
  }
  return $blocks
}

# The lines with the pin groups in blocks put in place of those of the same name, and
# the library comment set to text.
proc replace_pins {lines blocks text} {
  set result {}
  set skipping 0
  foreach line $lines {
    if {$skipping} {
      set skipping [expr {$line ne "    \}"}]
      continue
    }
    if {[regexp {^    pin\("([^"]*)"\) \{$} $line -> name] && [dict exists $blocks $name]} {
      lappend result {*}[dict get $blocks $name]
      set skipping 1
      continue
    }
    if {[string match "  comment *" $line]} {
      set line "  comment : \"$text\";"
    }
    lappend result $line
  }
  return $result
}

set late_lines [read_lines $late_lib]
set early_lines [read_lines $early_run]
set late_pins [pin_blocks $late_lines]
if {[lsort [dict keys $late_pins]] ne [lsort [dict keys [pin_blocks $early_lines]]]} {
  stop "the late and early runs wrote different pins"
}
set inputs [dict filter $late_pins script {name block} {expr {"      direction : input;" in $block}}]

set about "Timing view of barometer_uge at the $corner corner in mode func, written by\
  scripts/write_timing_views.tcl from 6_final.odb, 6_final.spef and [file tail $::env(VIEW_SDC)].\
  The arcs hold the derates of the SDC and no input driver. A top reads the late view for max\
  and the early view for min analysis, and derates neither."
write_lines $view_dir/barometer_uge_${corner}_early.lib \
  [replace_pins $early_lines $inputs "$about This is the early view."]
write_lines $late_lib [replace_pins $late_lines {} "$about This is the late view."]
puts "write_timing_views: wrote $late_lib and $view_dir/barometer_uge_${corner}_early.lib"
