R05: clock tree and repair on the R04 placement
===============================================

Commit 65da0f0, ``make cts NUM_CORES=12`` on the repaired R04 placement. The
hooks hang the SRAM clock pins on the register tree, set the clock wire RC
to M5, read the constraints again with the tree built, and repair setup
and hold (the flow's repair constraints, hold margin 10 ps). Timing read on
``4_cts.odb`` with ``CLOCK_TREE_BUILT=1 scripts/report_timing.tcl``: the
sign-off SDC in mode ``func`` at SS, propagated clocks, placement parasitics
(``runs/r05_cts_timing.txt``).

=========================== =============== ===============
Item                        R04 repaired    R05 after tree
=========================== =============== ===============
worst setup slack at SS     -4.2 ps         -17.3 ps
total negative slack        -16.0 ps        -90.1 ps
violating setup endpoints   9               17
worst hold slack at SS      n/a             +12.4 ps
hold buffers inserted       n/a             2,728
cells with taps             61,890          65,906
cell and tap area           8,004 um2       8,418 um2
=========================== =============== ===============

The tree step took 4 minutes 20 seconds. The repair log::

    final |       5 |     186 |        7 |      1 |     7 |    +0.0% |    0.044 |    -8041.9 |        0.0 |      0 | gen_lane\[1\].u_corr_lane.product_q\[10\]$_DFF_P_/D
    [INFO RSZ-0046] Found 1866 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 2728 hold buffers.

The remaining setup misses are all in the partial-product stage of lane 1,
the same stage that limited R03 and R04. The flow's repair sees them as met,
because its constraints differ from the sign-off ones in the crossing bound
and the test inputs; the difference is 17 ps on these paths and is not
explained yet.

Not checked: hold at FF, clock skew and latency at the port registers, clock
slew, global route, crossbar usage.
