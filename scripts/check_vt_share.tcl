proc count_masters {path} {
  set masters {}
  if {[file extension $path] eq ".odb"} {
    if {[info commands read_db] eq ""} {
      error "an .odb needs openroad"
    }
    read_db $path
    foreach inst [[ord::get_db_block] getInsts] {
      lappend masters [[$inst getMaster] getName]
    }
  } else {
    set file [open $path]
    while {[gets $file line] >= 0} {
      if {[regexp {^\s*([A-Za-z0-9_]+_ASAP7_75t_[A-Z]+)\s} $line -> master]} {
        lappend masters $master
      }
    }
    close $file
  }
  return $masters
}

proc check {path limit} {
  set counts [dict create R 0 L 0 SL 0 SRAM 0]
  set total 0
  foreach master [count_masters $path] {
    if {![regexp {_ASAP7_75t_([A-Z]+)$} $master -> vt]} continue
    # Tap, filler and decap cells carry no logic and would dilute the share.
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
    dict incr counts $vt
    incr total
  }
  if {$total == 0} {
    error "no ASAP7 standard cells in $path"
  }
  set share [expr {100.0 * [dict get $counts SL] / $total}]
  puts [format "vt_share: %s: %d cells, LVT %d, RVT %d, SLVT %d (%.1f%%), limit %s%%" \
    $path $total [dict get $counts L] [dict get $counts R] [dict get $counts SL] $share $limit]
  return [expr {$share <= $limit}]
}

# NETLIST names a netlist (.v) or a database (.odb). The exit code is 1 above the limit
# and 2 when the check cannot run, so that a test can expect exactly 1.
set limit 28
if {[info exists ::env(SLVT_LIMIT_PCT)]} {
  set limit $::env(SLVT_LIMIT_PCT)
}
if {[catch {check $::env(NETLIST) $limit} passed]} {
  puts "vt_share: ERROR: $passed"
  exit 2
}
if {!$passed} {
  puts "vt_share: FAIL: SLVT share above $limit%"
  exit 1
}
puts "vt_share: PASS"
exit 0
