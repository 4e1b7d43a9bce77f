# Usage: NETLIST=... SPEF=... LIBERTY="..." MODE=func|shift CORNER=slow|fast OUT=... \
#   sta -no_init -no_splash -exit scripts/write_mode_sdc.tcl
# Optional: SDC, WORK (read-back folder, default beside OUT), COMPARE_SDC (read back this
# file instead of OUT), THREADS (default 2).

set failures 0
set items 0

proc item {name ok detail} {
  global failures items
  incr items
  if {$ok} {
    puts [format "PASS  %-24s %s" $name $detail]
  } else {
    puts [format "FAIL  %-24s %s" $name $detail]
    incr failures
  }
}

proc stop {text} {
  puts [format "FAIL  %-24s %s" input $text]
  puts "write_mode_sdc: cannot run"
  exit 2
}

foreach name {NETLIST SPEF LIBERTY MODE CORNER OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
set root [file normalize [file dirname [info script]]/..]
set project_sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "$root/flow/constraints/barometer_uge.sdc"}]
set out [file normalize $::env(OUT)]
set work [file normalize [expr {[info exists ::env(WORK)] ? $::env(WORK) : [file dirname $out]}]]
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 2}]
set mode $::env(MODE)
set corner $::env(CORNER)
set tag ${mode}_$corner
file mkdir $work [file dirname $out]
sta::set_thread_count $threads

# DESIGN
foreach file $::env(LIBERTY) {
  if {[catch {read_liberty $file} message]} {
    stop "cannot read $file: $message"
  }
}
if {[catch {read_verilog $::env(NETLIST)} message] || [catch {link_design barometer_uge} message]} {
  stop "cannot link $::env(NETLIST): $message"
}
if {[catch {read_spef $::env(SPEF)} message]} {
  stop "cannot read $::env(SPEF): $message"
}

# PROJECT CONSTRAINTS
# The block is routed, so the SDC is read as after the tree: clocks propagated and port
# budgets counted from the mean register latency, as for the Liberty views.
set sdc_mode $mode
set ::clock_tree_built 1
if {[catch {source $project_sdc} message]} {
  stop "cannot read $project_sdc in mode $mode: $message"
}

# RESULTS
# The same procedure runs in the read-back session, so it is kept as text.
set results_proc {
proc timing_results {file} {
  sta::find_requireds
  set stream [open $file w]
  puts $stream "endpoints [sta::endpoint_count]"
  set unconstrained 0
  foreach error [sta::check_timing_cmd 0 0 0 0 1 0 0] {
    if {[string match -nocase "*unconstrained endpoint*" [lindex $error 0]]} {
      set unconstrained [expr {[llength $error] - 1}]
    }
  }
  puts $stream "unconstrained $unconstrained"
  foreach side {max min} {
    foreach end [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
      set clock [$end target_clk]
      set group [expr {$clock eq "NULL" ? "unclocked" : [get_name $clock]}]
      if {[$end is_path_delay]} {
        set group "$group/path_delay"
      }
      puts $stream [format "worst %s %s %.4f" [expr {$side eq "max" ? "setup" : "hold"}] $group \
        [expr {[$end slack] * 1e12}]]
    }
  }
  foreach pin [sta::endpoints] {
    puts $stream "slack [get_full_name $pin] [get_property $pin slack_max] [get_property $pin slack_min]"
  }
  close $stream
}
}
eval $results_proc
timing_results $work/project_$tag.txt

# RESOLVED CONSTRAINTS
# write_sdc keeps -reference_pin, which needs the block's netlist and a timer that follows
# it. Each port delay gets the reference register's clock arrival at this corner instead
# (late for -max, early for -min), which OpenSTA adds for a reference pin, so the file
# also holds at a top that has only the Liberty view.
set written $work/write_sdc_$tag.sdc
write_sdc -no_timestamp -digits 4 $written

# Each input also gets the transition that its driving cell gives there, ahead of the
# driving cell, which overrides it. A timing view is characterised with the driving cells
# taken out, at these transitions, because a top times its own driver into the pin.
set references [dict create]
set transitions 0
set input [open $written]
set lines {}
while {[gets $input line] >= 0} {
  if {[string match "set_driving_cell *" $line]} {
    if {![regexp {^set_driving_cell .* \[get_ports \{([^\}]*)\}\]$} $line -> name] ||
        [llength [get_ports -quiet $name]] != 1} {
      stop "a set_driving_cell in $written does not name exactly one port: $line"
    }
    foreach side {max min} {
      foreach edge {rise fall} {
        set slew [get_property [get_ports $name] slew_${side}_$edge]
        if {![string is double -strict $slew] || $slew <= 0 || $slew > 1e6} {
          stop "no $side $edge transition at the input $name"
        }
        lappend lines [format "set_input_transition -%s -%s %.4f \[get_ports {%s}\]" $edge $side $slew $name]
      }
    }
    incr transitions
    lappend lines $line
    continue
  }
  set pattern {^(set_(input|output)_delay) (\S+) (.*)-reference_pin \[get_pins \{([^\}]*)\}\] (.*)$}
  if {![regexp $pattern $line -> command direction value options reference rest]} {
    lappend lines $line
    continue
  }
  set pins [get_pins -quiet $reference]
  if {[llength $pins] != 1} {
    stop "reference pin $reference matches [llength $pins] pins"
  }
  set edge [expr {[string match "*-clock_fall*" $options] ? "fall" : "rise"}]
  regexp -- {-clock \[get_clocks \{([^\}]*)\}\]} $options -> clock
  set sides [expr {[string match "*-min *" $options] ? "min" : [string match "*-max *" $options] ? "max" : "max min"}]
  foreach side $sides {
    set latency [get_property $pins arrival_${side}_$edge]
    if {![string is double -strict $latency] || abs($latency) > 1e6} {
      stop "no clock arrival at the reference pin $reference"
    }
    dict set references $reference $side $latency
    dict set references $reference clock $clock
    set resolved [expr {$direction eq "input" ? $value + $latency : $value - $latency}]
    set flags [expr {[llength $sides] > 1 ? "$options-$side " : $options}]
    lappend lines [format "%s %.4f %s%s" $command $resolved $flags $rest]
  }
}
close $input
if {[llength [lsearch -all $lines "*-reference_pin*"]]} {
  stop "a -reference_pin in $written is in a form that this script does not resolve"
}

set header [list \
  "# Resolved constraints of barometer_uge in mode $mode at the $corner corner, written by" \
  "# scripts/write_mode_sdc.tcl from [file tail $project_sdc] with $::env(NETLIST)" \
  "# and $::env(SPEF). Do not edit: run the script again." \
  "# Each input carries the transition of its driving cell ahead of the driving cell, which" \
  "# overrides it. Drop the set_driving_cell lines to time the ports without their drivers." \
  "# Clocks are propagated. Each port delay holds the clock arrival at its reference register" \
  "# at this corner:"]
dict for {reference sides} $references {
  set early [expr {[dict exists $sides min] ? [format "%.2f ps" [dict get $sides min]] : "unused"}]
  set late [expr {[dict exists $sides max] ? [format "%.2f ps" [dict get $sides max]] : "unused"}]
  lappend header "#   [dict get $sides clock] at $reference, early $early, late $late"
}
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
  lappend header [format "# Mean register latency of %s: %.2f ps" $clock [mean_clock_arrival $clock]]
}
set stream [open $out w]
puts $stream [join $header \n]
puts $stream "set_units -time ps -capacitance fF"
puts $stream [join $lines \n]
close $stream
puts "write_mode_sdc: wrote $out, [dict size $references] reference pins resolved, $transitions input transitions"

# READ-BACK
# A fresh session with the netlist, the parasitics and the written file, and no project script.
set compared [expr {[info exists ::env(COMPARE_SDC)] ? [file normalize $::env(COMPARE_SDC)] : $out}]
set deck $work/readback_$tag.tcl
set stream [open $deck w]
puts $stream "sta::set_thread_count $threads"
foreach file $::env(LIBERTY) {
  puts $stream [list read_liberty $file]
}
puts $stream [list read_verilog $::env(NETLIST)]
puts $stream "link_design barometer_uge"
puts $stream [list read_spef $::env(SPEF)]
puts $stream [list read_sdc $compared]
puts $stream $results_proc
puts $stream [list timing_results $work/readback_$tag.txt]
close $stream
file delete $work/readback_$tag.txt
if {[catch {exec sta -no_init -no_splash -exit $deck >& $work/readback_$tag.log} message]} {
  puts "write_mode_sdc: the read-back session ended with: [lindex [split $message \n] 0]"
}
if {![file exists $work/readback_$tag.txt]} {
  stop "the read-back session wrote no results (see $work/readback_$tag.log)"
}
set stream [open $work/readback_$tag.log]
set errors [llength [lsearch -all -regexp [split [read $stream] \n] {^Error}]]
close $stream
item "read-back errors" [expr {$errors == 0}] "$errors errors reading [file tail $compared] (log $work/readback_$tag.log)"

# COMPARISON
proc read_results {file} {
  set results [dict create]
  set stream [open $file]
  while {[gets $stream line] >= 0} {
    set fields [split $line " "]
    switch -- [lindex $fields 0] {
      slack {
        dict set results "slack max [lindex $fields 1]" [lindex $fields 2]
        dict set results "slack min [lindex $fields 1]" [lindex $fields 3]
      }
      worst {
        dict set results "[lindex $fields 1] [lindex $fields 2]" [lindex $fields 3]
      }
      default {
        dict set results [lindex $fields 0] [lindex $fields 1]
      }
    }
  }
  close $stream
  return $results
}

# The files are written with four decimals in ps, so 0.01 ps covers rounding alone.
set tolerance 0.01
set project [read_results $work/project_$tag.txt]
set readback [read_results $work/readback_$tag.txt]

# Unconstrained slacks read INF, which Tcl also takes for a number.
proc finite {value} {
  return [expr {[string is double -strict $value] && ![regexp -nocase {inf|nan} $value]}]
}

proc differs {a b} {
  global tolerance
  if {[finite $a] && [finite $b]} {
    return [expr {abs($a - $b) > $tolerance}]
  }
  return [expr {[string tolower $a] ne [string tolower $b]}]
}

foreach key [lsort [dict keys $project]] {
  if {[string match "slack *" $key]} continue
  set a [dict get $project $key]
  set b [expr {[dict exists $readback $key] ? [dict get $readback $key] : "missing"}]
  item $key [expr {![differs $a $b]}] "project SDC $a, read back $b"
}
foreach key [dict keys $readback] {
  if {![string match "slack *" $key] && ![dict exists $project $key]} {
    item $key 0 "only in the read-back: [dict get $readback $key]"
  }
}

set compared_count 0
set worst_difference 0.0
set mismatches {}
dict for {key a} $project {
  if {![string match "slack *" $key]} continue
  incr compared_count
  set b [expr {[dict exists $readback $key] ? [dict get $readback $key] : "missing"}]
  if {[differs $a $b]} {
    lappend mismatches "$key: $a, read back $b"
  } elseif {[finite $a]} {
    set worst_difference [expr {max($worst_difference, abs($a - $b))}]
  }
}
foreach line [lrange $mismatches 0 9] {
  puts "      $line"
}
item "endpoint slacks" [expr {$compared_count > 0 && ![llength $mismatches]}] \
  [format "%d setup and hold slacks, %d differ, largest agreeing difference %.4f ps" \
    $compared_count [llength $mismatches] $worst_difference]

if {$failures} {
  puts "write_mode_sdc: $failures of $items items failed for mode $mode at $corner"
  exit 1
}
puts "write_mode_sdc: $out reads back with the project SDC's timing in mode $mode at $corner"
exit 0
