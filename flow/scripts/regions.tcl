namespace eval uge {
  # OUTLINE RULE
  variable macro_area 1404.5             ;# fakeram_256x128, 16.72 x 84 um
  variable macro_count 8
  variable start_utilization 0.46
  variable aspect 1.6                     ;# W / H of the bounding box
  variable notch_width_share 0.45
  variable notch_height_share 0.5
  variable east_arm_min_half_height 86.0  ;# standing macro 84 um plus the 2 um row halo

  # The core sits 2.16 um inside the die so that the outer rails keep their
  # vias. 2.16 um is 8 rows and 45 M4 tracks, so rows, tracks and macro pins
  # stay aligned to the die origin.
  variable margin 2.16
  variable x_step 0.432                   ;# 8 sites, 12 M2/M3 tracks, 9 M5 tracks
  variable y_step 2.16                    ;# 8 rows, 45 M4 tracks, so H/2 stays on whole rows

  # CROSSBAR REGION
  # First estimate on the 282 x 176 um box, scaled to the real core box.
  variable crossbar_estimate {60 20 155 88}
  variable estimate_box {282.0 176.0}

  # MACROS
  variable macro_master fakeram_256x128
  variable macro_width 16.72
  variable macro_height 84.0
  variable macro_halo 2.0
  variable channel_width 20.0
  variable min_tap_row 14.0
}

proc uge::snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

proc uge::snap_down {value step} {
  return [expr {floor($value / $step + 1e-9) * $step}]
}

# Core box and notch from the standard-cell area, before any die exists.
proc uge::outline_from_area {a_std} {
  variable macro_area
  variable macro_count
  variable start_utilization
  variable aspect
  variable notch_width_share
  variable notch_height_share
  variable margin
  variable x_step
  variable y_step

  set l_area [expr {($a_std + $macro_count * $macro_area) / $start_utilization}]
  set box_area [expr {$l_area / (1.0 - $notch_width_share * $notch_height_share)}]
  set height [snap_up [expr {sqrt($box_area / $aspect)}] $y_step]
  set width [snap_up [expr {$aspect * $height}] $x_step]
  set notch_width [expr {round($notch_width_share * $width / $x_step) * $x_step}]
  set notch_height [expr {$notch_height_share * $height}]

  return [dict create \
    a_std $a_std target_area $l_area \
    core_width $width core_height $height \
    notch_width $notch_width notch_height $notch_height \
    die_width [expr {$width + 2 * $margin}] die_height [expr {$height + 2 * $margin}]]
}

# Die and core polygons of the L, counter-clockwise from the origin.
proc uge::outline_polygons {outline} {
  variable margin
  set die_width [dict get $outline die_width]
  set die_height [dict get $outline die_height]
  set notch_x [expr {$die_width - [dict get $outline notch_width]}]
  set notch_y [expr {$die_height - [dict get $outline notch_height]}]

  set die [list 0 0 $die_width 0 $die_width $notch_y $notch_x $notch_y $notch_x $die_height 0 $die_height]
  set low $margin
  set core [list $low $low \
    [expr {$die_width - $margin}] $low \
    [expr {$die_width - $margin}] [expr {$notch_y - $margin}] \
    [expr {$notch_x - $margin}] [expr {$notch_y - $margin}] \
    [expr {$notch_x - $margin}] [expr {$die_height - $margin}] \
    $low [expr {$die_height - $margin}]]
  return [list $die $core]
}

# Outline of the loaded block, read back from its die polygon (um).
proc uge::outline {} {
  variable margin
  set block [ord::get_db_block]
  set scale [$block getDbUnitsPerMicron]
  set points [[$block getDieAreaPolygon] getPoints]
  set box [$block getDieArea]
  set x_max [$box xMax]
  set y_max [$box yMax]
  set inner {}
  for {set i 0} {$i < [$points size]} {incr i} {
    set point [$points get $i]
    set x [$point getX]
    set y [$point getY]
    if {$x != [$box xMin] && $x != $x_max && $y != [$box yMin] && $y != $y_max} {
      set inner [list $x $y]
    }
  }
  if {[llength $inner] != 2} {
    error "die outline is not an L with an upper-right notch"
  }
  lassign $inner notch_x notch_y
  set outline [dict create \
    die_width [expr {$x_max / double($scale)}] \
    die_height [expr {$y_max / double($scale)}] \
    notch_x [expr {$notch_x / double($scale)}] \
    notch_y [expr {$notch_y / double($scale)}]]
  dict set outline core_width [expr {[dict get $outline die_width] - 2 * $margin}]
  dict set outline core_height [expr {[dict get $outline die_height] - 2 * $margin}]
  dict set outline notch_width [expr {[dict get $outline die_width] - [dict get $outline notch_x]}]
  dict set outline notch_height [expr {[dict get $outline die_height] - [dict get $outline notch_y]}]
  dict set outline core_notch_x [expr {[dict get $outline notch_x] - $margin}]
  dict set outline core_notch_y [expr {[dict get $outline notch_y] - $margin}]
  dict set outline core_top [expr {[dict get $outline die_height] - $margin}]
  dict set outline core_right [expr {[dict get $outline die_width] - $margin}]
  return $outline
}

# Core area of the L, um2.
proc uge::core_area {outline} {
  set width [dict get $outline core_width]
  set height [dict get $outline core_height]
  return [expr {$width * $height - [dict get $outline notch_width] * [dict get $outline notch_height]}]
}

# Notch of the die: x1 y1 x2 y2 in um.
proc uge::notch {outline} {
  return [list [dict get $outline notch_x] [dict get $outline notch_y] \
    [dict get $outline die_width] [dict get $outline die_height]]
}

proc uge::crossbar_region {outline} {
  variable crossbar_estimate
  variable estimate_box
  variable margin
  lassign $crossbar_estimate x1 y1 x2 y2
  lassign $estimate_box box_width box_height
  set x_scale [expr {[dict get $outline core_width] / $box_width}]
  set y_scale [expr {[dict get $outline core_height] / $box_height}]
  return [list \
    [expr {$margin + $x1 * $x_scale}] [expr {$margin + $y1 * $y_scale}] \
    [expr {$margin + $x2 * $x_scale}] [expr {$margin + $y2 * $y_scale}]]
}

# Macros of the banks, in bank order.
proc uge::bank_macros {} {
  variable macro_master
  set banks {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $macro_master} {
      continue
    }
    # Flat names keep the escaped brackets (gen_bank\[3\].u_sram_bank.u_ram).
    if {![regexp {gen_bank\\?\[(\d+)\\?\]} [$inst getName] -> bank]} {
      error "macro [$inst getName] is not in a gen_bank slot"
    }
    lappend banks [list $bank $inst]
  }
  return [lmap entry [lsort -integer -index 0 $banks] {lindex $entry 1}]
}

# Channel rectangles of the two facing pairs in each arm, from the placed macros.
proc uge::channels {} {
  set block [ord::get_db_block]
  set scale [expr {double([$block getDbUnitsPerMicron])}]
  set macros [bank_macros]
  set channels {}
  foreach {left right} $macros {
    set left_box [$left getBBox]
    set right_box [$right getBBox]
    lappend channels [list \
      [expr {[$left_box xMax] / $scale}] [expr {[$left_box yMin] / $scale}] \
      [expr {[$right_box xMin] / $scale}] [expr {[$right_box yMax] / $scale}]]
  }
  return $channels
}
