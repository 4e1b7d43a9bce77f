# SCAN ENABLE TREE
# scan_en reaches every scan flip-flop and clock gate. Left to the repair step it became a
# chain of large buffers along the south edge, and its far loads saw slews of 350 ps at FF.
# Here the loads are split by location into groups of at most scan_enable_group pins, each
# group gets a buffer at the member nearest its centre, and the group buffers are joined the
# same way, at most scan_enable_branch a buffer, up to the port buffer.
set scan_enable_group 32
set scan_enable_branch 6
set scan_enable_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_R]
if {$scan_enable_master eq "NULL"} {
  error "scan_enable_tree: BUFx12_ASAP7_75t_R is not in the libraries"
}

# Each item is {x y iterm}. Halves are split along the longer side of their box.
proc scan_enable_split {items limit} {
  if {[llength $items] <= $limit} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $axis $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat \
    [scan_enable_split [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [scan_enable_split [lrange $sorted $half end] $limit]]
}

proc scan_enable_load_xy {iterm} {
  lassign [[$iterm getInst] getLocation] x y
  return [list $x $y $iterm]
}

set enable_root [[[port_buffer [$block findBTerm scan_en]] findITerm Y] getNet]
set items {}
foreach iterm [$enable_root getITerms] {
  if {[$iterm isOutputSignal]} continue
  lappend items [scan_enable_load_xy $iterm]
}
set load_count [llength $items]

set limit $scan_enable_group
set buffer_count 0
set level 0
while {[llength $items] > $scan_enable_branch} {
  set next_items {}
  foreach group [scan_enable_split $items $limit] {
    set sum_x 0.0
    set sum_y 0.0
    foreach item $group {
      set sum_x [expr {$sum_x + [lindex $item 0]}]
      set sum_y [expr {$sum_y + [lindex $item 1]}]
    }
    set center_x [expr {$sum_x / [llength $group]}]
    set center_y [expr {$sum_y / [llength $group]}]
    set nearest [lindex $group 0]
    set nearest_distance ""
    foreach item $group {
      set distance [expr {abs([lindex $item 0] - $center_x) + abs([lindex $item 1] - $center_y)}]
      if {$nearest_distance eq "" || $distance < $nearest_distance} {
        set nearest $item
        set nearest_distance $distance
      }
    }

    set buffer [odb::dbInst_create $block $scan_enable_master scan_enable_buffer_$buffer_count]
    set net [odb::dbNet_create $block scan_enable_net_$buffer_count]
    incr buffer_count
    [$buffer findITerm Y] connect $net
    foreach item $group {
      set iterm [lindex $item 2]
      $iterm disconnect
      $iterm connect $net
    }
    $buffer setLocation [lindex $nearest 0] [lindex $nearest 1]
    $buffer setPlacementStatus PLACED
    lappend next_items [scan_enable_load_xy [$buffer findITerm A]]
  }
  set items $next_items
  set limit $scan_enable_branch
  incr level
}
foreach item $items {
  [lindex $item 2] connect $enable_root
}
puts "scan_enable_tree: $load_count loads under $buffer_count buffers in $level levels, [llength $items] on the port buffer"
