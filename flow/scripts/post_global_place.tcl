source $::env(FLOW_DIR)/scripts/regions.tcl

set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]

# SCAN STITCHING
# Pins are placed with the outline, so the flow's skip-io placement does
# nothing and the chains are stitched here, on the full global placement.
set scan_stitch $::env(FLOW_DIR)/scripts/scan_stitch.tcl
source $scan_stitch
source $::env(FLOW_DIR)/scripts/scan_enable_tree.tcl

# PORT CELLS
# Port buffers, and the scan-enable tree's root on scan_en, go back to their pins
# (see port_cells.tcl); detailed placement legalizes them.
source $::env(FLOW_DIR)/scripts/port_cells.tcl
uge::hold_port_cells global_place

set failures {}

# SUPPLY CONNECTIONS
# Port buffers and scan cells are new in this stage.
global_connect
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr floating
      if {$floating <= 10} {
        puts "Unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
if {$floating > 0} {
  lappend failures "$floating supply pins on no net"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend failures "power grid of $net: $message"
  }
}

# MACRO LEGALITY
set outline [uge::outline]
lassign [uge::notch $outline] notch_x1 notch_y1 notch_x2 notch_y2
set core_box [list $uge::margin $uge::margin [dict get $outline core_right] [dict get $outline core_top]]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros [uge::bank_macros]
if {[llength $macros] != $uge::macro_count} {
  lappend failures "[llength $macros] banks instead of $uge::macro_count"
}
set boxes {}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  lassign [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($scale)}}] x1 y1 x2 y2
  if {[$inst getOrient] ni {R0 MY}} {
    lappend failures "$name orientation [$inst getOrient]"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "$name is [$inst getPlacementStatus], not fixed"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    lappend failures "$name off the manufacturing grid"
  }
  lassign $core_box core_x1 core_y1 core_x2 core_y2
  if {$x1 < $core_x1 - 1e-6 || $y1 < $core_y1 - 1e-6 || $x2 > $core_x2 + 1e-6 || $y2 > $core_y2 + 1e-6} {
    lappend failures "$name outside the core"
  }
  if {$x2 > $notch_x1 - $uge::margin && $y2 > $notch_y1 - $uge::margin} {
    lappend failures "$name reaches into the notch"
  }
  foreach other $boxes {
    lassign $other other_name ox1 oy1 ox2 oy2
    if {$x1 < $ox2 && $ox1 < $x2 && $y1 < $oy2 && $oy1 < $y2} {
      lappend failures "$name overlaps $other_name"
    }
  }
  lappend boxes [list $name $x1 $y1 $x2 $y2]
}

# CONSTRAINED ENDPOINTS
# Judged on the flow's own constraints, as loaded for this stage.
utl::redirectStringBegin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set text [utl::redirectStringEnd]
puts $text
foreach line [split $text "\n"] {
  if {[string match "Warning:*" $line]} {
    lappend failures "check_setup: $line"
  }
}

# CONSTRAINTS MATCH THE NETLIST
# Each flow SDC is read again with its messages captured, because an object
# that matches nothing is only a warning to OpenSTA. The rest of this stage
# writes no SDC, so reading twice changes nothing downstream.
foreach sdc $::env(FLOW_SDC_FILES) {
  utl::redirectStringBegin
  set read_failed [catch {read_sdc $sdc} message]
  set text [utl::redirectStringEnd]
  if {$read_failed} {
    lappend failures "reading $sdc: $message"
  }
  foreach line [split $text "\n"] {
    if {[regexp {STA-\d+.*(not found|no valid objects)} $line]} {
      lappend failures "[file tail $sdc]: $line"
    }
  }
}

if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "FAIL: $failure"
  }
  orfs_write_db $::env(RESULTS_DIR)/3_3_place_gp-failed.odb
  utl::error FLW 904 "[llength $failures] placement checks failed."
}
puts "Placement checks: supplies, grid, macros, constraints and endpoints pass."
