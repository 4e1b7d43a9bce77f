R12: port buffers held at their pins, placement trial
=====================================================

R10's and R11's timing views differ from the netlist by 13.9 ps on
``grp_ready`` and 6.1 ps on ``grp_last`` (``make check-handoff``). Those two
ports, and a few more, end on a port buffer far from the pin, because the
flow buffers every port before global placement and the placer then pulls
each buffer towards its loads. The wire between pin and buffer is inside the
block, and a Liberty pin can only lump it into one capacitance.

Farthest cell on each port net, read on the databases (Manhattan distance
from the pin's centre to the cell's origin):

================ ============================================ ===========
Database         Farthest port cells                          Ports over
                                                              10 um
================ ============================================ ===========
R10 3_place      grp_last 137.7 um, grp_ready 131.2 um,       29
                 grp_mask[15] 130.9 um, test_mode 83.6 um,
                 fb_tdata[4] 48.7 um
R11 6_final      the same four, then hold buffers on          16
                 fb_tdata[4] and hwdata[26] at 12.3 um
trial 3_place    haddr[5] 9.3 um, fb_tdata[44] 9.2 um          0
================ ============================================ ===========

The trial added these lines to ``flow/scripts/post_global_place.tcl`` after
the scan stitching, at commit 58e8838, and ran ``make place NUM_CORES=4`` on
R11's synthesis (same netlist). The change is not committed, because it has
not been built through routing::

    set moved_buffers 0
    foreach bterm [$block getBTerms] {
      set net [$bterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 1} continue
      set inst [[lindex [$net getITerms] 0] getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      set pin_box [[lindex [$bterm getBPins] 0] getBBox]
      set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
      set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
      lassign [$inst getLocation] x y
      if {abs($x - $pin_x) + abs($y - $pin_y) < 10 * $scale} continue
      $inst setLocation $pin_x $pin_y
      incr moved_buffers
    }

The hook moved 30 buffers, and detailed placement legalized them (largest
displacement 17.7 um). Timing at placement (``scripts/report_timing.tcl``,
SS, placement parasitics):

==================== ============ ==========
Figure               R10 3_place  trial
==================== ============ ==========
worst setup slack    -1.1 ps      -2.7 ps
total negative slack -3.5 ps      -2.9 ps
setup endpoints      4            2
worst hold slack     +9.6 ps      +9.6 ps
==================== ============ ==========

Not done: the clock tree, routing, the ECO, sign-off and the hand-off views
of this placement. It is a different layout from R10's, so routing, DRC and
the ECO's reach have to be shown again.
