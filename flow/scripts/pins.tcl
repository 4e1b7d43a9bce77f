source $::env(FLOW_DIR)/scripts/regions.tcl

# Signal ports matching a pattern, bus bits in index order
proc uge::ports {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

# Nearest track of a layer to a coordinate (um)
proc uge::on_track {layer_name axis value} {
  set block [ord::get_db_block]
  set scale [$block getDbUnitsPerMicron]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
  if {$axis eq "x"} {
    lassign [$grid getGridPatternX 0] origin count step
  } else {
    lassign [$grid getGridPatternY 0] origin count step
  }
  set index [expr {round(($value * $scale - $origin) / double($step))}]
  return [expr {($origin + $index * $step) / double($scale)}]
}

# Spreads pins evenly along an edge, on tracks. place_pin takes the pin centre,
# so the centre sits half a pin depth inside the die. Pins placed this way are
# FIRM, and the flow's own pin placer leaves them where they are.
proc uge::place_edge {names layer edge fixed from to} {
  set depth 0.192
  set width 0.024
  set half [expr {$depth / 2.0}]
  set count [llength $names]
  set pitch [expr {$count > 1 ? ($to - $from) / double($count - 1) : 0.0}]
  set index 0
  foreach name $names {
    set along [expr {$from + $index * $pitch}]
    switch $edge {
      west {
        set location [list $half [on_track $layer y $along]]
        set size [list $depth $width]
      }
      south {
        set location [list [on_track $layer x $along] $half]
        set size [list $width $depth]
      }
      notch_side {
        set location [list [expr {$fixed - $half}] [on_track $layer y $along]]
        set size [list $depth $width]
      }
      notch_floor {
        set location [list [on_track $layer x $along] [expr {$fixed - $half}]]
        set size [list $width $depth]
      }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size
    incr index
  }
}

set outline [uge::outline]
set notch_x [dict get $outline notch_x]
set notch_y [dict get $outline notch_y]
set x_scale [expr {[dict get $outline core_width] / [lindex $uge::estimate_box 0]}]

# FEEDBACK ON THE WEST EDGE
# Lower part only, beside fb_unpack, with the handshake in the middle of the bus.
set feedback [concat [uge::ports fb_tdata*] [uge::ports fb_tvalid] [uge::ports fb_tready] \
  [uge::ports fb_tlast] [uge::ports fb_tuser*]]
uge::place_edge $feedback M4 west 0 \
  [expr {$uge::margin + 4.0}] [expr {$notch_y - $uge::margin - 8.0}]

# GROUP MASKS ON THE NOTCH
# Split over the notch's two inner edges within about 10 um of the inner corner,
# which faces the transmit beamformer.
set pin_step 0.96
set masks [uge::ports grp_mask*]
set notch_side [concat [uge::ports grp_valid] [uge::ports grp_ready] [lrange $masks 0 7]]
set notch_floor [concat [lrange $masks 8 end] [uge::ports grp_last]]
uge::place_edge $notch_side M4 notch_side $notch_x \
  [expr {$notch_y + 1.0}] [expr {$notch_y + 1.0 + $pin_step * ([llength $notch_side] - 1)}]
uge::place_edge $notch_floor M5 notch_floor $notch_y \
  [expr {$notch_x + 1.0}] [expr {$notch_x + 1.0 + $pin_step * ([llength $notch_floor] - 1)}]

# BUS, CLOCKS, RESETS AND SCAN ON THE SOUTH EDGE
# AHB-Lite with hclk and hresetn at the west end under ahb_regs, scan in the
# middle, and core_clk with core_rst_n toward the center.
set ahb [concat [uge::ports haddr*] [uge::ports htrans*] [uge::ports hsel] [uge::ports hwrite] \
  [uge::ports hsize*] [uge::ports hready] [uge::ports hresetn] [uge::ports hclk] \
  [uge::ports hreadyout] [uge::ports hresp] [uge::ports hwdata*] [uge::ports hrdata*]]
set test [concat [uge::ports scan_in*] [uge::ports scan_en] [uge::ports test_mode] [uge::ports scan_out*]]
set core [concat [uge::ports core_rst_n] [uge::ports core_clk]]
set south [concat $ahb $test $core]
uge::place_edge $south M5 south 0 \
  [expr {$uge::margin + 40.0 * $x_scale}] [expr {$uge::margin + 130.0 * $x_scale}]

# Every signal port must belong to a group
set placed [concat $feedback $notch_side $notch_floor $south]
foreach name [uge::ports *] {
  if {[lsearch -exact $placed $name] < 0} {
    utl::error FLW 901 "Port $name has no pin side in pins.tcl."
  }
}
puts "Placed [llength $placed] pins: west [llength $feedback], notch [expr {[llength $notch_side] + [llength $notch_floor]}], south [llength $south]"
