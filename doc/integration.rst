Barometer-UGE integration notes
===============================

Barometer-UGE is delivered as a hardened flat block for the ASAP7 SoC, one
copy per radio. These notes give what the chip team needs to place, connect,
time and verify it. The ports and the register map are in the interface note
(Barometer-UGE interface), and the structure and budgets in the plan
(Barometer-UGE implementation plan).

Hand-off views
--------------

``make handoff`` leaves the hand-off views of the final build under
``build/handoff/``, and ``make check-handoff`` checks them:

====================================== ==============================================
View                                   Use
====================================== ==============================================
``barometer_uge.gds``                  layout, cells as instances
``barometer_uge.lef``                  abstract for the top-level floorplan
``barometer_uge_slow.lib``             late timing view at SS, 0.63 V, 100 C
``barometer_uge_slow_early.lib``       early timing view at SS
``barometer_uge_fast.lib``             late timing view at FF, 0.77 V, 0 C
``barometer_uge_fast_early.lib``       early timing view at FF
``barometer_uge.v``                    final netlist
``barometer_uge.spef``                 extracted parasitics
``barometer_uge.sdc``                  the block's sign-off constraints (Tcl, mode switch)
``barometer_uge_MODE_CORNER.sdc``      the same, resolved for one mode and corner
====================================== ==============================================

The LEF is the flow's abstract with its obstructions cut to the L, two
rectangles a layer, so the notch is free on every layer. It has no OVERLAP
layer, because the ASAP7 technology LEF does not define one. We check it with
a stand-in cell that fills the notch on M1 to M9 and the device layers, and
with the pin sides. On run R20's views (release 1.5) no shape of the block
touches the stand-in, and the pins lie 80 on the west edge, 19 on the
notch's inner edges and 104 on the south edge (``runs/r20_checks.txt``). The
flow's own abstract overlaps the stand-in, which the check shows failing.

The block's constraints count the port budgets from the propagated clock at a
reference register, which only a timer that holds the netlist can follow. Each
resolved SDC carries that register's clock arrival at its corner in every port
delay, so it reads in any timing tool, and at a top that holds only the timing
view. Read back in a fresh session against the Tcl constraints, all 30,176
setup and hold slacks of R20 agree within 0.0002 ps in both functional
corners, and the shift mode reads back alike.

The timing views are written one corner a session from the resolved
functional constraints, because with both corners loaded the fast view takes
the slow clock-to-output. The derates of the constraints (5% on cells and
wires, 10% on the SRAM) are inside the arcs, so a top reads the late view for
max and the early view for min and derates neither. No input arc holds a
driver delay: the clock and data inputs are characterized at the transition
that the constraints' BUFx2 gives, and the top's own driver comes on top. We
compare each view port by port with the netlist under the same constraints,
on a top that holds one instance of the view. On R20's views every port
group agrees within 5 ps at both corners: the largest difference is 2.19 ps
at SS (the hold arc of ``core_rst_n``) and 1.08 ps at FF, and ``grp_ready``
agrees within 0.89 ps. Each port's first cell sits within 10 um of its pin
(at most 6.5 um on R20), so no long wire hides in a pin's capacitance. Release 1.1's views (R11) missed on
``grp_ready`` by 13.9 ps at SS and 10.5 ps at FF and on ``grp_last`` by
6.1 ps at FF, where the placer had left the port buffers 131 and 138 um from
the pins; a top that still holds those views should time those two ports
flat. The clock ports are the exception to the 10 um rule: each drives its
tree's root buffer where the tree builder placed it (``core_clk`` 106 um and
``hclk`` 38 um from the pin on R20). The views give each clock its latency from the
pin, but the hand-off check does not compare the clock ports with flat
timing.

Outline and pins
----------------

The block is an L. The upper-right notch of its bounding box, 45% of the
width by half the height, belongs to the transmit beamformer, and the block
places no cell, wire or strap there. The feedback port (``fb_``) is on the west
edge, facing the MAC receive path. The group-mask link (``grp_``) sits on the
notch's two inner edges near the inner corner, facing the beamformer. The
AHB-Lite port, both clocks, both resets and the scan ports are on the south
edge. Signals use metal up to M7. The supply pins are the M9 straps of the
block's M8/M9 mesh.

Clocks
------

``core_clk`` is 833 ps (1.2 GHz) and ``hclk`` 2.5 ns (400 MHz). They are
asynchronous, and every path between them inside the block passes a
two-flop synchronizer or is held data qualified by one. The block's
constraints bound those paths with ``set_max_delay -ignore_clock_latency`` and
leave hold to the synchronizer. The top needs no exception of its own for
them.

In scan shift mode both clocks run at 10 ns with ``scan_en`` and ``test_mode``
at 1.

Clock insertion delay from the clock port to the block's sinks, with the
final extraction of run R20 (``make check-clocks``). The clock ports carry the
constraints' BUFx2 driving cell, which the timing views leave out:

============ ======= ============================ ==========================
Clock        Corner  All sinks (min, mean, max)   Port registers, spread
============ ======= ============================ ==========================
``core_clk`` SS      284.0, 314.2, 354.8 ps       50.8 ps
``hclk``     SS      201.4, 208.8, 214.2 ps       12.8 ps
``core_clk`` FF      165.4, 186.9, 231.3 ps       35.4 ps
``hclk``     FF      112.5, 121.2, 128.2 ps       15.7 ps
============ ======= ============================ ==========================

The SRAM clock pins arrive 284.0 to 339.9 ps at SS, about the register mean,
on buffer chains of their own. The port budgets of the block's constraints
count from the mean arrival at its registers, so the top's clock tree should
deliver each clock to the block's clock port with the top's own mean register
latency less this mean. Each of the three instances, one per radio, takes the
same latency and the same budgets.

Resets
------

Both resets are synchronous, active low, and must be deasserted on an edge of
their own clock: ``core_rst_n`` for at least 16 ``core_clk`` cycles, ``hresetn``
for at least 4 ``hclk`` cycles. Either can be asserted alone. After
``core_rst_n`` the block clears its vector banks for 256 cycles, during which
``fb_tready`` stays low. The MAC does not need to be reset with the block: the
rest of a report that was cut by ``core_rst_n`` is dropped until a beat with
the first-beat bit (``fb_tuser[12]``).

Port timing
-----------

The block meets these budgets, counted from the mean clock arrival at its
registers:

============ ======================= =========================
Ports        Input and output delay  Clock
============ ======================= =========================
``fb_``      420 ps                  ``core_clk``
``grp_``     300 ps                  ``core_clk``
AHB-Lite     1,100 ps                ``hclk``
other        20% of the period       their own clock
============ ======================= =========================

Every output comes from a register and no input reaches an output through
logic, so the block adds no combinational path to the top.

On the group-mask link, run R13 (release 1.2) kept these margins inside the
block, with the extracted layout and the 300 ps budget taken at the ports:
``grp_ready`` +76.3 ps of setup at SS (+244.4 ps at FF) and +49.8 ps of hold
at SS (+40.2 ps at FF); the outputs +237.8 ps of setup at SS (``grp_last``)
and +82.4 ps of hold at FF (``grp_mask``). ``grp_ready`` reaches the group
former's slot registers and, through the end of a sweep, the pass
sequencer's state, so it is the one input of the link that the block times
through logic; the views carry that path as the pin's setup and hold arcs.
These margins were not read again on the layouts of releases 1.4 and 1.5.
R20's views give the link within 1.2 ps of the netlist at both corners.

Releases 1.3 to 1.5
~~~~~~~~~~~~~~~~~~~

Release 1.3 changed one port. ``hresp`` was tied low in release 1.2 and is
driven by the register ``hresp_q`` through a BUFx2 at its pin from 1.3 on,
so the timing views have a clock-to-output arc from ``hclk`` for it (under
the AHB budget of 1,100 ps) where 1.2 had a constant. On R15, the first
build of 1.3, ``hresp`` left the block 322.0 ps after the ``hclk`` edge at
the latest at SS.

Release 1.4 changes no port. It is a new layout of the whole block with the
outline, the pins and their order and the supply pins placed by the same
scripts as in 1.2 and 1.3, so a top that takes 1.4 replaces the netlist,
parasitics, timing views, LEF and GDS together. Inside the block the
``hclk`` scan chain is two flip-flops longer than in 1.3.

Release 1.5 changes no port either. It is again a new layout from the same
outline and pin scripts, so a top replaces the netlist, parasitics, timing
views, LEF and GDS together. The scan chains keep their lengths. ``make
handoff`` and ``make check-handoff`` on R20's build passed.

Power
-----

Each SRAM is taken as 4 mW at full read rate for the IR analysis. The block
draws 84.3 mW at TT on the sign-off workload, 60.7 mW of it in the SRAMs
(run R20, an estimate, see below), and its static drop is 0.76% (5.3 mV) on
VDD and 0.74% on VSS, fed at its M9 pins. That drop counts toward the chip's
budget of 3% per rail, so the top keeps 2.2% for its own grid to the block's
M9 straps. The supply pins
are the M9 straps, a VDD and a VSS strap every 21.6 um, over M8 straps at
5.4 um.

Scan and test
-------------

The block has eight scan chains, ``scan_in[k]`` to ``scan_out[k]``. Chains 0
to 6 are clocked by ``core_clk`` and chain 7 by ``hclk``, so the tester shifts
both clocks at 10 ns with ``scan_en`` and ``test_mode`` high, and no chain
needs a lockup latch at the top. ``scan_out`` is defined only in shift mode.
``test_mode`` disables the SRAMs, whose read data is then unknown, so pattern
generation must take the SRAM outputs as unknown sources in capture. The
stitcher lists the chains and their lengths in ``scan_chains.rpt`` of the
flow's reports. Each ``core_clk`` chain holds 880 or 881 flip-flops and the
``hclk`` chain 718 (run R20).

Model estimates
---------------

The SRAM has a typical timing and power view only. The constraints derate its
delays by 10% each way at SS and FF, and every figure that passes through an
SRAM (its clock-to-output, setup and hold at its pins, and its 4 mW of read
power) is an estimate, not a corner figure.

Software
--------

Software writes the settings, then CTRL.START, and waits for the masks on
the ``grp_`` link or polls STATUS.BUSY from 20 ``hclk`` cycles after the start
write on. A start while a sweep or its masks are pending is refused and
counted. The orthogonality bits and norm windows of the last sweep can be read
back from ORTH0 to ORTH3 and NORM0 to NORM7.
