R07: clean build to GDS and the whole sign-off run
==================================================

``make signoff NUM_CORES=6`` was started on an empty flow folder at commit
4cbe463. The build was taken on by ``make final NUM_CORES=12`` after global
route, at the commits that followed (last 88efccf): those changed only the
ECO script, the final report's hook and the Makefile's stage inputs, none of
which the stages up to detailed routing read, so their hashes were rewritten
under the new input lists rather than the stages run again. Synthesis,
floorplan, placement, clock tree and global route gave exactly the figures of
R01 to R06 (setup -6.6 ps and hold +10.0 ps after global-route repair, 369
hold buffers, no overflow), so the flow repeats across thread counts.

Stage times (wall clock)::

    1_2_yosys            4:28      3_3_place_gp        16:23
    3_6_place_repair     2:45      4_1_cts              7:12
    5_1_grt             23:32      5_2_route         1:19:31 (29.5 GB)

Detailed routing converged to 4 violations (two places, each listed twice) by
the 8th pass and kept them to
the 64th: metal spacing against the notch's obstruction at x = 165.9 um, on
nets ``_005146_`` (M2) and ``_004948_`` (M4). Antenna checks after routing
found no violation.

Timing ECO
----------

The ECO stage (``flow/scripts/eco_timing.tcl``) extracted the routed
database and read, at both corners::

    eco: routed setup -13.8 ps (38 endpoints), hold -3.0 ps (7 endpoints)

Its first attempt stopped in setup repair with RSZ-0074 (the guides of the
first global route no longer reach every pin of a changed net, and
rebuffering builds from them). With Vt swap and sizing only, setup came to
+0.4 ps (74 cells resized) and hold to +10.0 ps (108 buffers), and all eight
SRAM clock buffers moved beside their pins. The detailed route that followed
laid every net again instead of the 532 changed ones (936,130 violations at
30% of its first pass, 30 GB), so it was stopped. The final stage takes the
routed database without the ECO, and the 13.8 ps setup and 3.0 ps hold
misses stand.

Final stage
-----------

The flow's final report first stopped with ODB-1111: it destroys every
routing obstruction before writing the DEF, and the L-shaped die has
system-reserved ones over the notch. ``flow/scripts/final_report_pre.tcl``
keeps those, and the stage then wrote the DEF, netlist, SPEF and GDS.

======================================== =================
Item                                     R07 final
======================================== =================
standard cells, taps included            66,394
standard-cell area, taps included        8,470.9 um2
filler cells                             118,211
repair buffers and inverters             9,084
clock buffers, inverters and gates       1,287
flip-flops                               6,788
IR drop in the flow's report, SS         7.55% VDD, 7.78% VSS (vectorless, 198 mW)
======================================== =================

The picture ``runs/img/final.png`` is the flow's own ``final_all`` image of
this run, scaled with ImageMagick (``convert -resize 1100x1100 -colors 96``).

Sign-off run
------------

``signoff run signoff/barometer_uge.toml -j 10 -D flow=build/flow --record``
and the own checks of ``make signoff-checks`` were run side by side on this
build (the checks as the target runs them, in two shells). The verdict::

    SIGNOFF FAIL barometer_uge (not signed off): 23 passed; failed: drc,
    clocks, electrical; open: routing, slack; not applicable: frozen,
    antenna, rebuilt, levels, faults, record

============ ======= =========================================================
Check        Result  Figure
============ ======= =========================================================
slack        open    setup -13.8 ps at SS (38 of 14,690 endpoints, TNS
                     -162.5 ps), lane 1 ``element_high_q`` to ``product_q``;
                     hold -3.0 ps at FF (6 SRAM write-data endpoints, func and
                     shift); every other mode and corner met
routing      open    2 spacing violations against the notch obstruction (M2, M4)
electrical   fail    slew over 320 ps on 52 (SS), 54 (TT), 141 (FF) pins, worst
                     350 ps, 127 of the FF ones on scan-enable pins
clocks       fail    ``core_clk`` port registers 44.7 ps from the mean at SS
                     (limit 41.7 ps, 43 of 2,014 over); clock-pin slew 22.7 ps
                     at TT (limit 60 ps)
drc          fail    414 M6.W.2 and 137 V7.M7.EN.1 markers at the M5-to-M8
                     power via stacks, in 114 of 570 windows
gatesim      pass    24 of 24 runs on the synthesized and the final netlist
equiv, rtl   pass    final netlist equal to the synthesized one (scan held off)
                     and to the RTL
crossings    pass    6 of 6
lvs          pass    metal and vias traced to the cells' pins (no LVS deck in
                     the kit); the SRAMs are taken as their LEF pins
power, ir    pass    84.2 mW at TT on the workload; static drop 0.57% VDD and
                     0.73% VSS (ideal supplies at the 13 VDD and 14 VSS pin
                     shapes on M9)
mutants      pass    29 of 30 and 19 of 20, survivors 22 and 93 as before
============ ======= =========================================================

The run took 31 minutes, most of it in drc (1,837 s). Its figures are in
``runs/signoff.csv``. The flow's own IR report (7.55%) is vectorless at SS
with all of the flow's default activity, and is not the sign-off figure.
Both analyses feed the grid at the same M9 pin shapes. The flow's report takes
198 mW at SS (0.63 V) with no activity file (a rerun of that analysis on this
database gave 195 mW, 168 mW of it in the standard cells), while sign-off takes 84.2 mW at TT (0.70 V) on the workload,
of which 60.9 mW is in the SRAMs. The rail current of the standard cells is
about eight times lower there, and with the higher supply the worst drop
falls from 47.5 mV to 4.0 mV.

Own checks on the same build:

================== ======= ================================================
Target             Result  Figure
================== ======= ================================================
check-floorplan    pass    start utilization 45.16% of the L
check-xbar         pass    at most 77.1% (M2) in the crossbar region
check-depth        pass    7 register stages
check-vt-share     pass    SLVT 10.5% of 60,371 cells on the final database
check-xcheck       pass    synthesized netlist, and fails without the
                           grp_valid reset
check-xcheck-final pass    final netlist, 4 masks, first after 17,718 cycles
check-scan         pass    8 of 8 chains, 6,788 flops at 100 MHz; fails on a
                           swapped and an inverted chain
check-clocks       fail    ``core_clk`` port-register spread 67.0 ps at SS
                           (plan 60 ps), 58.9 ps at FF; ``hclk`` 21.9 ps
================== ======= ================================================

Insertion delay at SS (func) from ``clocks_slow_func.txt``: ``core_clk``
287.4 to 381.0 ps (mean 309.8 ps over 6,081 sinks), the SRAM clock pins at
351.7 to 381.0 ps; ``hclk`` 191.0 to 212.9 ps. The latest ``core_clk`` port
registers are ones that only ``core_rst_n`` reaches, such as
``u_pass_seq.pair_i_q[1]`` at 354.4 ps.

Next work, each listed in ``signoff/pending``: a timing ECO whose detailed
route stays incremental (setup, hold, slew and the two spacing violations),
power via stacks within M6's width, and a tree that brings the reset-fed
port registers nearer the mean.
