# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um. The tree is routed from M4 up, so
# its wires are estimated as M5 (19 ohm/um) to keep the tree from being overbuilt.
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS
# The tree builder would give the SRAMs a macro tree of their own, clocked well ahead of
# the flops, and their inputs would need many hold buffers. Their clock pins come off
# here, and post_cts.tcl hangs each on the nearest leaf of the register tree.
global sram_clock_nets
set sram_clock_nets [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set clock_pin [$inst findITerm clk]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    error "cts_pre: macro [$inst getName] has no connected clk pin"
  }
  dict set sram_clock_nets [$inst getName] [[$clock_pin getNet] getName]
  $clock_pin disconnect
}
puts "cts_pre: [dict size $sram_clock_nets] SRAM clock pins taken off the tree"

# CLOCK PORT BUFFERS
# Each clock port drives its tree through a buffer at its pin, as every other port
# does (see port_cells.tcl). Without it the tree builder puts its root buffer at the
# tree's centre, and R11 left core_clk's root 91 um and hclk's 35 um from their pins,
# on a wire that the hand-off views lump into the pin's capacitance. The buffer's
# output keeps the clock net with its name and loads, so the tree is built on it.
source $::env(FLOW_DIR)/scripts/port_cells.tcl
set block [ord::get_db_block]
set clock_port_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
foreach port {core_clk hclk} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "cts_pre: clock port $port has no net"
  }
  set net [$bterm getNet]
  set port_net [odb::dbNet_create $block ${port}_port]
  $port_net setSigType [$net getSigType]
  $bterm disconnect
  $bterm connect $port_net
  set buffer [odb::dbInst_create $block $clock_port_master clock_port_buffer_$port]
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $net
  lassign [uge::pin_centre $bterm] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "cts_pre: $port drives its tree through [$buffer getName] at its pin"
}
