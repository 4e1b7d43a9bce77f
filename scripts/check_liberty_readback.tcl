# Usage: NETLIST=... SPEF=... LIBERTY="..." MODEL=barometer_uge_slow.lib MODEL_EARLY=barometer_uge_slow_early.lib \
#   SDC=barometer_uge_func_slow.sdc CORNER=slow OUT=... sta -no_init -no_splash -exit scripts/check_liberty_readback.tcl
# MODEL and MODEL_EARLY are the late and early views of scripts/write_timing_views.tcl, and SDC
# is the resolved file of scripts/write_mode_sdc.tcl, all for the same corner.
# Optional: WORK (default beside OUT), TOLERANCE (ps, default 5), THREADS (default 2).

proc stop {text} {
  puts [format "FAIL  %-20s %s" input $text]
  puts "check_liberty_readback: cannot run"
  exit 2
}

foreach name {NETLIST SPEF LIBERTY MODEL MODEL_EARLY SDC CORNER OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
foreach name {NETLIST SPEF MODEL MODEL_EARLY SDC} {
  if {![file readable $::env($name)]} {
    stop "cannot read $name $::env($name)"
  }
}
set out [file normalize $::env(OUT)]
set work [file normalize [expr {[info exists ::env(WORK)] ? $::env(WORK) : [file dirname $out]}]]
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 2}]
set corner $::env(CORNER)
file mkdir $work [file dirname $out]
sta::set_thread_count $threads

# TOLERANCE
# 5 ps is below the 8 ps hold uncertainty of both clocks and 0.6% of the core_clk period,
# so a view within it needs no margin of its own at the top.
set tolerance [expr {[info exists ::env(TOLERANCE)] ? $::env(TOLERANCE) : 5.0}]

# PORT TIMES
# Inputs: latest arrival that meets setup and earliest that meets hold. Outputs: latest and
# earliest arrival. Clock ports and ports held by case analysis are not compared, and an
# input without loads has no time. The procedure runs in the model's session too, so it is
# kept as text.
set port_proc {
proc port_times {file} {
  sta::find_requireds
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set stream [open $file w]
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set pin [sta::get_port_pin $port]
    set direction [get_property $port direction]
    if {$name in $clock_ports} {
      puts $stream "$name $direction clock"
      continue
    }
    if {[sta::pin_case_logic_value $pin] ne "X"} {
      puts $stream "$name $direction constant"
      continue
    }
    # An input that reaches nothing reads a required time of 0.
    set nets [get_nets -quiet $name]
    if {$direction eq "input" && (![llength $nets] ||
        ![llength [get_pins -quiet -of_objects $nets -filter "direction == input"]])} {
      puts $stream "$name $direction none none"
      continue
    }
    set values {}
    foreach side {max min} {
      set times {}
      foreach edge {rise fall} {
        set arrival [get_property $pin arrival_${side}_$edge]
        set slack [get_property $pin slack_${side}_$edge]
        if {[regexp -nocase {inf|nan} "$arrival $slack"]} continue
        if {$direction eq "input"} {
          lappend times [expr {$side eq "max" ? $arrival + $slack : $arrival - $slack}]
        } else {
          lappend times $arrival
        }
      }
      if {![llength $times]} {
        lappend values none
      } elseif {($side eq "max") == ($direction eq "input")} {
        lappend values [format %.3f [tcl::mathfunc::min {*}$times]]
      } else {
        lappend values [format %.3f [tcl::mathfunc::max {*}$times]]
      }
    }
    puts $stream "$name $direction [join $values { }]"
  }
  close $stream
}
}
eval $port_proc

# CLOCK PORTS
# The views follow a top whose clock tree drives the clock ports, so both sides take the
# SDC without the clock ports' driving cells. The transition that each driving cell gave,
# which the SDC states ahead of it, then holds. Each data input keeps its driving cell.
set stream [open $::env(SDC)]
set lines [split [read $stream] \n]
close $stream
set clock_ports {}
foreach line $lines {
  if {[regexp {^create_clock .*\[get_ports \{([^\}]*)\}\]$} $line -> name]} {
    lappend clock_ports $name
  }
}
if {![llength $clock_ports]} {
  stop "$::env(SDC) defines no clock on a port"
}
set kept {}
set clock_drivers 0
foreach line $lines {
  if {[regexp {^set_driving_cell .*\[get_ports \{([^\}]*)\}\]$} $line -> name] && $name in $clock_ports} {
    incr clock_drivers
    continue
  }
  lappend kept $line
}
set given {}
foreach line $kept {
  if {[regexp {^set_input_transition .* \[get_ports \{([^\}]*)\}\]$} $line -> name]} {
    lappend given $name
  }
}
foreach name $clock_ports {
  if {$name ni $given} {
    stop "$::env(SDC) gives no input transition for the clock port $name"
  }
}
set netlist_sdc $work/netlist_${corner}.sdc
set stream [open $netlist_sdc w]
puts $stream [join $kept \n]
close $stream

# NETLIST VIEW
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
if {[catch {read_sdc $netlist_sdc} message]} {
  stop "cannot read $netlist_sdc: $message"
}
port_times $work/netlist_${corner}.txt

# ONE-INSTANCE TOP
set buses [dict create]
set directions [dict create]
foreach port [get_ports *] {
  set name [get_full_name $port]
  set base $name
  set index -1
  regexp {^(.*)\[(\d+)\]$} $name -> base index
  dict set directions $base [get_property $port direction]
  if {![dict exists $buses $base] || $index > [dict get $buses $base]} {
    dict set buses $base $index
  }
}
set top $work/model_top.v
set stream [open $top w]
puts $stream "module barometer_uge_top ([join [dict keys $buses] {, }]);"
dict for {base high} $buses {
  set range [expr {$high >= 0 ? " \[$high:0\]" : ""}]
  puts $stream "  [dict get $directions $base]$range $base;"
}
puts $stream "  barometer_uge u_block ([join [lmap base [dict keys $buses] {string cat .$base ( $base )}] {, }]);"
puts $stream "endmodule"
close $stream

# MODEL CONSTRAINTS
# The same constraints at a top that holds the model, which reads the views underated:
# their arcs hold the block's derates already. Each data input keeps its driving cell as
# the top's own driver. The SRAM derates name cells that the top lacks, and current_design
# names the block.
set model_lines {}
set dropped $clock_drivers
foreach line $kept {
  if {[regexp {^current_design} $line] || [regexp {^set_timing_derate.*get_lib_cells} $line]} {
    incr dropped
    continue
  }
  lappend model_lines $line
}
lappend model_lines \
  "set_timing_derate -early -cell_delay -cell_check 1.0 \[get_lib_cells */barometer_uge\]" \
  "set_timing_derate -late -cell_delay -cell_check 1.0 \[get_lib_cells */barometer_uge\]"
set model_sdc $work/model_${corner}.sdc
set stream [open $model_sdc w]
puts $stream [join $model_lines \n]
close $stream

# MODEL VIEW
set deck $work/model_${corner}.tcl
set stream [open $deck w]
puts $stream "sta::set_thread_count $threads"
foreach file $::env(LIBERTY) {
  puts $stream [list read_liberty $file]
}
puts $stream [list read_liberty -max $::env(MODEL)]
puts $stream [list read_liberty -min $::env(MODEL_EARLY)]
puts $stream [list read_verilog $top]
puts $stream "link_design barometer_uge_top"
puts $stream [list read_sdc $model_sdc]
puts $stream $port_proc
puts $stream [list port_times $work/model_${corner}.txt]
close $stream
file delete $work/model_${corner}.txt
if {[catch {exec sta -no_init -no_splash -exit $deck >& $work/model_${corner}.log} message]} {
  puts "check_liberty_readback: the model session ended with: [lindex [split $message \n] 0]"
}
if {![file exists $work/model_${corner}.txt]} {
  stop "the model session wrote no port times (see $work/model_${corner}.log)"
}
set stream [open $work/model_${corner}.log]
set errors [lsearch -all -inline -regexp [split [read $stream] \n] {^Error}]
close $stream
if {[llength $errors]} {
  stop "the model session reported [llength $errors] errors, first: [lindex $errors 0]"
}

# COMPARISON
proc read_times {file} {
  set times [dict create]
  set stream [open $file]
  while {[gets $stream line] >= 0} {
    dict set times [lindex $line 0] [lrange $line 1 end]
  }
  close $stream
  return $times
}

proc group_of {name direction} {
  foreach {pattern group} {fb_* fb_ grp_* grp_ core_rst_n resets hresetn resets h* AHB scan_* scan test_mode test} {
    if {[string match $pattern $name]} {
      return "$group [expr {$direction eq "input" ? "in" : "out"}]"
    }
  }
  return "other [expr {$direction eq "input" ? "in" : "out"}]"
}

# Rows: group, then for each of the two quantities the worst difference (model less
# netlist) and its port. Returns the number of failed rows.
proc compare {title netlist_file model_file stream} {
  global tolerance
  set netlist [read_times $netlist_file]
  set model [read_times $model_file]
  set rows [dict create]
  set skipped {}
  set one_view {}
  dict for {name fields} $netlist {
    set direction [lindex $fields 0]
    set group [group_of $name $direction]
    if {[lindex $fields 1] in {clock constant}} {
      lappend skipped "$name ([lindex $fields 1])"
      continue
    }
    if {![dict exists $rows $group]} {
      dict set rows $group [dict create ports 0 worst {0 0} port {- -} missing 0]
    }
    dict with rows $group {
      incr ports
      set other [expr {[dict exists $model $name] ? [lrange [dict get $model $name] 1 end] : {none none}}]
      foreach quantity {0 1} {
        set a [lindex $fields [expr {$quantity + 1}]]
        set b [lindex $other $quantity]
        if {![string is double -strict $b]} {
          set b none
        }
        if {$a eq "none" && $b eq "none"} continue
        if {$a eq "none" || $b eq "none"} {
          incr missing
          lappend one_view "$name [lindex {setup/max hold/min} $quantity] (netlist $a, model $b)"
          continue
        }
        set difference [expr {$b - $a}]
        if {abs($difference) >= abs([lindex $worst $quantity])} {
          lset worst $quantity $difference
          lset port $quantity $name
        }
      }
    }
  }
  puts $stream $title
  puts $stream [format "%-12s %5s  %-34s %-34s %s" Group Ports \
    "Setup / max arrival" "Hold / min arrival" Verdict]
  set failed 0
  foreach group [lsort [dict keys $rows]] {
    dict with rows $group {
      set cells {}
      foreach quantity {0 1} {
        lappend cells [format "%+8.2f ps %-22s" [lindex $worst $quantity] [lindex $port $quantity]]
      }
      set bad [expr {$missing > 0 || abs([lindex $worst 0]) > $tolerance || abs([lindex $worst 1]) > $tolerance}]
      incr failed $bad
      set verdict [expr {$bad ? "FAIL" : "PASS"}]
      if {$missing} {
        append verdict ", $missing times in one view only"
      }
      puts $stream [format "%-12s %5d  %-34s %-34s %s" $group $ports {*}$cells $verdict]
    }
  }
  if {[llength $one_view]} {
    puts $stream "In one view only: [join $one_view {, }]"
  }
  puts $stream "Not compared: [join $skipped {, }]"
  puts $stream ""
  return $failed
}

set stream [open $out w]
puts $stream "Liberty read-back of [file tail $::env(MODEL)] (max) and [file tail $::env(MODEL_EARLY)] (min) at the $corner corner"
puts $stream "Netlist view: [file tail $::env(NETLIST)], [file tail $::env(SPEF)], [file tail $::env(SDC)] less the clock ports' driving cells"
puts $stream "Model view: one instance of the views under the same SDC less $dropped lines (clock drivers, SRAM derates,"
puts $stream "current_design), with the views underated. Differences are model less netlist. Inputs: latest"
puts $stream "arrival that meets setup, earliest that meets hold. Outputs: latest and earliest arrival."
puts $stream "Tolerance $tolerance ps."
puts $stream ""
set failed [compare "With the SDC's derates" $work/netlist_${corner}.txt $work/model_${corner}.txt $stream]
if {$failed} {
  puts $stream "FAIL  $failed groups differ by more than $tolerance ps"
} else {
  puts $stream "PASS  every group within $tolerance ps"
}
close $stream

set stream [open $out]
puts [read $stream]
close $stream
exit [expr {$failed ? 1 : 0}]
