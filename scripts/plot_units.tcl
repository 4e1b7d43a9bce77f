# Usage: ODB=... OUT=....txt openroad -no_init -no_splash -exit scripts/plot_units.tcl
proc fail {message} {
  puts stderr "plot_units: ERROR: $message"
  exit 2
}

foreach name {ODB OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
if {![file readable $::env(ODB)]} {
  fail "no database $::env(ODB)"
}
if {[catch {read_db $::env(ODB)} message]} {
  fail "cannot read $::env(ODB): $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$::env(ODB) holds no block"
}
source [file join [file dirname [file normalize [info script]]] .. flow scripts regions.tcl]
set scale [$block getDbUnitsPerMicron]
if {[catch {uge::notch [uge::outline]} notch]} {
  fail $notch
}

# UNIT OF A NAME
# Flat names keep the RTL hierarchy with escaped brackets (gen_lane\[2\].u_corr_lane.sum_q).
set unit_patterns {
  {^gen_lane\\?\[(\d+)\\?\]\.u_corr_lane\.} {gen_lane[%s].u_corr_lane}
  {^gen_bank\\?\[(\d+)\\?\]\.u_sram_bank\.} {gen_bank[%s].u_sram_bank}
  {^(u_pair_xbar)\.}     %s
  {^(u_givens_decomp)\.} %s
  {^(u_fb_unpack)\.}     %s
  {^(u_bank_writer)\.}   %s
  {^(u_pass_seq)\.}      %s
  {^(u_orth_norm)\.}     %s
  {^(u_group_former)\.}  %s
  {^(u_ahb_regs)\.}      %s
}

proc unit_of {name} {
  foreach {pattern format} $::unit_patterns {
    if {[regexp $pattern $name -> key]} {
      return [format $format $key]
    }
  }
  return ""
}

# CLASSES BY NAME AND MASTER
# Cells that synthesis left unnamed (_012345_) take a unit from their connections below.
set label [dict create]
set method [dict create]
set anonymous {}
set seeds {}
set physical 0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[$master isBlock]} {
    lappend macros $inst
    set unit [unit_of $name]
    if {$unit ne ""} {
      dict set label $inst $unit
      lappend seeds $inst
    }
    continue
  }
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}
      || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    incr physical
    continue
  }
  lappend cells $inst

  # CTS leaves its dummy loads (clkload) on the tree with no output net.
  set clock_driver [string match clkload* $name]
  if {![$master isSequential]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set clock_driver 1
      }
    }
  }
  if {$clock_driver} {
    dict set label $inst clock_tree
    dict set method $inst name
    continue
  }

  set unit [unit_of $name]
  if {$unit ne ""} {
    dict set label $inst $unit
    dict set method $inst name
    lappend seeds $inst
  } elseif {[regexp {^_\d+_$} $name]} {
    lappend anonymous $inst
  } else {
    dict set label $inst other
    dict set method $inst name
  }
}
if {[llength $cells] == 0} {
  fail "$::env(ODB) holds no standard cells"
}

# FAN-IN CONES
# Nearly every unit output is registered, so an unnamed cell is given to the unit
# of the nearest register or macro that it feeds. Repair and port buffers keep the class
# "other" but pass the unit of their sinks on. Clock, scan-in and scan-enable pins
# are not followed, because they would tie every unit to the clock and scan trees.
set skipped_pins {CLK SE SI}
set carry [dict create]
foreach inst $seeds {
  dict set carry $inst [dict get $label $inst]
}
set queue $seeds
for {set index 0} {$index < [llength $queue]} {incr index} {
  set inst [lindex $queue $index]
  set unit [dict get $carry $inst]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in $skipped_pins} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set source [$driver getInst]
    if {[dict exists $carry $source] || [[$source getMaster] isSequential] || [[$source getMaster] isBlock]} {
      continue
    }
    set class [expr {[dict exists $label $source] ? [dict get $label $source] : ""}]
    if {$class ne "" && $class ne "other"} {
      continue
    }
    if {$class eq ""} {
      dict set label $source $unit
      dict set method $source cone
    }
    dict set carry $source $unit
    lappend queue $source
  }
}

# FAN-OUT
# Cells whose outputs reach no register (port drivers, dangling logic) take the unit
# of the cell that drives them.
set changed 1
while {$changed} {
  set changed 0
  foreach inst $anonymous {
    if {[dict exists $label $inst]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set driver [[$iterm getNet] getFirstOutput]
      if {$driver ne "NULL" && [dict exists $carry [$driver getInst]]} {
        set unit [dict get $carry [$driver getInst]]
        dict set label $inst $unit
        dict set method $inst fanout
        dict set carry $inst $unit
        set changed 1
        break
      }
    }
  }
}
foreach inst $anonymous {
  if {![dict exists $label $inst]} {
    dict set label $inst unclassified
    dict set method $inst none
  }
}

# OUTPUT
# Coordinates are database units.
set file [open $::env(OUT) w]
puts $file "database $::env(ODB)"
puts $file "units_per_micron $scale"
set points [[$block getDieAreaPolygon] getPoints]
set die {}
for {set i 0} {$i < [$points size]} {incr i} {
  lappend die [[$points get $i] getX] [[$points get $i] getY]
}
puts $file "die $die"
puts $file "notch [lmap value $notch {expr {round($value * $scale)}}]"
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    puts $file "blockage [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  puts $file "macro [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
puts $file "physical $physical"
set counts [dict create]
foreach inst $cells {
  set box [$inst getBBox]
  set unit [dict get $label $inst]
  dict incr counts "$unit [dict get $method $inst]"
  puts $file "cell $unit [dict get $method $inst] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getName]"
}
close $file

foreach key [lsort [dict keys $counts]] {
  puts [format "plot_units: %-28s %-7s %6d" {*}$key [dict get $counts $key]]
}
puts "plot_units: [llength $cells] cells, [llength $macros] macros, $physical physical cells left out, $::env(OUT)"
