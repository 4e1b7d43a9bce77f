set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable_net [[$block findBTerm scan_en] getNet]
if {$scan_enable_net eq "NULL"} {
  error "scan_swap: port scan_en has no net"
}

# SWAP FLOPS
# DFFHQN<size>_ASAP7_75t_<vt> becomes SDFH<size> of the same Vt, under the same name and on
# the same nets. swapMaster refuses masters with other pins, so each flop is made anew.
set swapped 0
set refused {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQN(x[0-9]+_ASAP7_75t_[A-Z]+)$} $master_name -> suffix]} {
    if {[regexp {^(DFF|DHL|DLL|SDFL|ASYNC)} $master_name]} {
      lappend refused "[$inst getName] ($master_name)"
    }
    continue
  }
  set scan_master [$db findMaster SDFH$suffix]
  if {$scan_master eq "NULL"} {
    error "scan_swap: no SDFH$suffix for [$inst getName]"
  }

  set name [$inst getName]
  set status [$inst getPlacementStatus]
  set location [$inst getLocation]
  set orientation [$inst getOrient]
  set nets [dict create]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
    dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
  }

  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SE] connect $scan_enable_net
  if {$status ne "NONE"} {
    $inst setOrient $orientation
    $inst setLocation {*}$location
    $inst setPlacementStatus $status
  }
  incr swapped
}

# Full scan leaves no register out of the chains.
if {[llength $refused]} {
  error "scan_swap: [llength $refused] registers have no scan twin, first [lrange $refused 0 9]"
}
if {$swapped == 0} {
  error "scan_swap: no DFFHQN flip-flops found"
}
puts "scan_swap: $swapped flip-flops swapped to SDFH, SE on scan_en"
