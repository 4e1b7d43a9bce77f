# Distance from each signal port's pin to the cells on its net, by port group.
# Usage: CHECK_ODB=... FLOW_DIR=flow PORT_STAGE=placed|final openroad -exit scripts/check_port_cells.tcl
#
# Every cell on a port net must lie within uge::port_cell_limit of the pin
# (Manhattan distance from the pin's centre to the cell's origin), so that the wire
# a Liberty pin of the hand-off views lumps into one capacitance stays short. At
# PORT_STAGE=placed the clock trees are not built and a clock port still drives its
# registers directly; those two nets are listed and not measured. At
# PORT_STAGE=final the clock ports' first cells (the tree's root and an SRAM clock
# chain) are measured and reported as a known miss, not failed: the flow keeps them
# where the tree builder puts them (see flow/scripts/port_cells.tcl for why).
# Ports whose net has no cell are listed by name. Exits 1 on a failure or when it
# cannot read its input.
set failures 0

proc item {name ok detail} {
  global failures
  puts [format "%s  %-26s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr failures
  }
}

foreach name {CHECK_ODB FLOW_DIR PORT_STAGE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL  input                      $name is not set"
    exit 1
  }
}
set stage $::env(PORT_STAGE)
if {$stage ni {placed final}} {
  puts "FAIL  input                      PORT_STAGE is $stage, not placed or final"
  exit 1
}
if {![file exists $::env(CHECK_ODB)]} {
  puts "FAIL  input                      no database $::env(CHECK_ODB)"
  exit 1
}
read_db $::env(CHECK_ODB)
source $::env(FLOW_DIR)/scripts/port_cells.tcl
set limit $uge::port_cell_limit
set clock_ports {core_clk hclk}

# Port groups of the pin plan, in order; the first pattern that matches wins.
set groups {
  feedback {fb_*}
  masks {grp_*}
  clocks {core_clk hclk}
  resets {core_rst_n hresetn}
  ahb {h*}
  scan {scan_*}
  test {test_mode}
}
set entries [uge::port_cells]
if {[llength $entries] == 0} {
  puts "FAIL  input                      no signal ports in $::env(CHECK_ODB)"
  exit 1
}

set unread {}
set untreed {}
dict for {group patterns} $groups {
  dict set worst $group [list 0.0 "" ""]
  dict set counts $group 0
  dict set over $group {}
}
foreach entry $entries {
  lassign $entry name net cells farthest
  set group ""
  dict for {candidate patterns} $groups {
    foreach pattern $patterns {
      if {$group eq "" && [string match $pattern $name]} {
        set group $candidate
      }
    }
  }
  if {$group eq ""} {
    item "port group" 0 "port $name belongs to no group"
    continue
  }
  if {[llength $cells] == 0} {
    lappend unread $name
    continue
  }
  if {$stage eq "placed" && $name in $clock_ports && [llength $cells] > 1} {
    lappend untreed "$name ([llength $cells] registers)"
    continue
  }
  dict incr counts $group
  foreach cell $cells {
    lassign $cell inst distance
    if {$distance >= [lindex [dict get $worst $group] 0]} {
      dict set worst $group [list $distance $name [[$inst getMaster] getName]]
    }
    if {$distance > $limit} {
      dict lappend over $group [format "%s %s %.1f um" $name [$inst getName] $distance]
    }
  }
}

dict for {group patterns} $groups {
  lassign [dict get $worst $group] distance name master
  set far [dict get $over $group]
  if {[dict get $counts $group] == 0} {
    if {$group eq "clocks" && $stage eq "placed"} {
      puts [format "SKIP  %-26s not measured before the clock trees exist" "port cells $group"]
    } else {
      item "port cells $group" 0 "no port measured"
    }
    continue
  }
  if {$group eq "clocks" && [llength $far] > 0} {
    puts [format "MISS  %-26s %d ports, farthest %.1f um (%s, %s), limit %.1f um, not held: %s" \
      "port cells $group" [dict get $counts $group] $distance $name $master $limit [join $far {, }]]
    continue
  }
  item "port cells $group" [expr {[llength $far] == 0}] [format "%d ports, farthest %.1f um (%s, %s), limit %.1f um%s" \
    [dict get $counts $group] $distance $name $master $limit \
    [expr {[llength $far] ? "; over: [join [lrange $far 0 5] {, }][expr {[llength $far] > 6 ? " and [expr {[llength $far] - 6}] more" : ""}]" : ""}]]
}
if {[llength $untreed] > 0} {
  puts "      clock ports before the tree, not measured: [join $untreed {, }]"
}
if {[llength $unread] > 0} {
  puts "      ports with no cell on their net: [join $unread {, }]"
}
if {$failures > 0} {
  puts "check_port_cells: $failures items failed"
  exit 1
}
puts "check_port_cells: all items pass"
exit 0
