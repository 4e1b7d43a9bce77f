R04: placement without scan_en setup, then setup repair
=======================================================

Commit 703b7f8 (the flow's repair constraints drop setup from ``scan_en`` and
``test_mode``), ``make place NUM_CORES=10``, then the flow's post-placement
step ``repair_timing`` (``do-3_6_place_repair_timing``, 9 threads) on the
placed database. Timing read with ``scripts/report_timing.tcl`` and the
sign-off SDC in mode ``func`` (``runs/r04_place_timing.txt`` before the
repair, ``runs/r04_repaired_timing.txt`` after it).

=========================== ============ ============ ============
Item                        R03          R04 placed   R04 repaired
=========================== ============ ============ ============
worst setup slack at SS     -151.0 ps    -97.2 ps     -4.2 ps
total negative slack        -7,278 ps    -7,556 ps    -16.0 ps
violating endpoints         194          258          9
cells with taps             62,241       61,870       61,890
cell and tap area           8,033 um2    8,000 um2    8,004 um2
SLVT share                  n/a          9.3%         n/a
utilization of the L        n/a          46.0%        n/a
=========================== ============ ============ ============

The repair log::

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |  -97.229 |    -7081.6 |    -7555.8 |    258 | gen_lane\[3\].u_corr_lane.sum_q\[16\]$_DFF_P_/D
    final |       1 |     263 |       20 |      1 |     9 |    +0.0% |    0.044 |    -6600.0 |        0.0 |      0 | gen_lane\[0\].u_corr_lane.product_q\[24\]$_DFF_P_/D

The repair resized 263 cells and added 20 buffers. Its own figure (+0.04 ps)
uses the flow's constraints, where the crossings keep a looser bound; the
sign-off constraints read -4.2 ps on nine lane endpoints, well inside the
-42 ps allowed for placed timing.

What still limits the lanes before the repair: scan flops of the smallest
drive in ``product_q`` drive 23 fF with a 290 ps slew. The chains are stitched
by location after global placement, and the wire from a flop to the next
scan input is long where the snake turns. The clock tree and routing will
add their own delay, so this margin is thin. The repair is now part of the
``place`` stage of the Makefile.

Not checked: hold (no clock tree yet), global route and the crossbar usage.
