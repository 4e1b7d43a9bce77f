source $::env(FLOW_DIR)/scripts/regions.tcl

set outline [uge::outline]
set macros [uge::bank_macros]
if {[llength $macros] != $uge::macro_count} {
  utl::error FLW 903 "Found [llength $macros] $uge::macro_master banks, expected $uge::macro_count."
}

# Two facing pairs in a row: the left macro of a pair is mirrored (MY) so that
# both pin edges face the 20 um channel between them, and the pairs meet back
# to back. Standing only, since the pins must stay on a vertical M4 edge.
proc uge::place_pairs {banks x_start y} {
  variable macro_width
  variable channel_width
  set offsets [list 0.0 [expr {$macro_width + $channel_width}] \
    [expr {2 * $macro_width + $channel_width}] [expr {3 * $macro_width + 2 * $channel_width}]]
  foreach inst $banks offset $offsets orientation {MY R0 MY R0} {
    set x [snap_down [expr {$x_start + $offset}] 0.054]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  }
}

set pairs_width [expr {4 * $uge::macro_width + 2 * $uge::channel_width}]

# UPPER ARM
# Banks 0 to 3 hang from the north edge with their channels above the center,
# so read data runs south down the channels into the operand register. A strip
# one channel wide is left beside the notch for the group former and the notch
# pins.
set x_start [expr {[dict get $outline core_notch_x] - $uge::channel_width - $pairs_width}]
set y [expr {[dict get $outline core_top] - $uge::macro_height}]
uge::place_pairs [lrange $macros 0 3] $x_start $y

# EAST ARM
# Banks 4 to 7 stand on the south edge, flush with the east edge, so the free
# rows of the arm lie next to the center and the inner corner. Read data runs
# west over the macros on M5 to M7.
set x_start [expr {[dict get $outline core_right] - $pairs_width}]
uge::place_pairs [lrange $macros 4 7] $x_start $uge::margin

# CHANNEL BLOCKAGES
# Soft, so global placement keeps logic out of the channels while the hold
# buffers of the SRAM inputs can still be legalized there.
foreach channel [uge::channels] {
  create_blockage -region $channel -soft
}
