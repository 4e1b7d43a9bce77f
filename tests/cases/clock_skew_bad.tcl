# Usage: GOOD_ODB=... BAD_ODB=... openroad -no_init -no_splash -exit tests/cases/clock_skew_bad.tcl
read_db $::env(GOOD_ODB)
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set chain_length 6

# GROUP MASK REGISTERS
# Each grp_mask port is driven by a register, through the port buffer and the inverter
# after the flop's QN output.
proc driving_register {net} {
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master_name [[$driver getMaster] getName]
    if {[regexp {^(DFF|SDF)} $master_name]} {
      return $driver
    }
    if {![regexp {^(BUF|HB|INV)} $master_name]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

set registers {}
foreach bterm [$block getBTerms] {
  if {![string match grp_mask* [$bterm getName]]} continue
  set register [driving_register [$bterm getNet]]
  if {$register ne ""} {
    lappend registers $register
  }
}
if {[llength $registers] < 4} {
  error "clock_skew_bad: found [llength $registers] registers on grp_mask, not 4"
}
set registers [lrange [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $registers] 0 3]

# DELAY CHAIN
# The chain hangs on the first register's leaf net and is placed on top of it. All four
# registers move to its end, so that they are clocked later than every other port register.
set first [lindex $registers 0]
set leaf [[$first findITerm CLK] getNet]
lassign [$first getLocation] x y
set net $leaf
for {set stage 0} {$stage < $chain_length} {incr stage} {
  set buffer [odb::dbInst_create $block $buffer_master clock_skew_bad_$stage]
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block clock_skew_bad_$stage]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}
foreach register $registers {
  set clock_pin [$register findITerm CLK]
  $clock_pin disconnect
  $clock_pin connect $net
  puts "clock_skew_bad: [$register getName] behind $chain_length buffers on [$leaf getName]"
}

write_db $::env(BAD_ODB)
