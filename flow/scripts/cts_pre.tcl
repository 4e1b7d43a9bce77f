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
