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

Detailed routing converged to 4 violations by the 8th pass and kept them to
the 64th: metal spacing against an SRAM's obstruction at x = 165.9 um, on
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
