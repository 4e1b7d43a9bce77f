R02: trial placement on the L floorplan
=======================================

The first placement of the whole design on the project's own floorplan, at
the final clock of 833 ps. Commit 9465798, ``make place NUM_CORES=8``.
Timing was read on ``3_place.odb`` at SS with placement parasitics, ideal
clocks, the sign-off SDC in mode ``func`` and the 5% derates
(``scripts/report_timing.tcl``).

Figures
-------

=================================== =============================
Item                                R02
=================================== =============================
cells after synthesis               54,102
cells placed (without taps)         56,013
standard-cell area after scan swap  7,587 um2
L core area                         41,799 um2
utilization of the L                45.0% at start, 46.1% placed
worst setup slack at SS             -55.5 ps
total negative slack                -8,348 ps, 400 endpoints
depth, address register to acc.     7 stages
SLVT share                          11.3% of cells
floorplan check                     all items pass
=================================== =============================

What limited it
---------------

The worst paths started at one register::

    Startpoint: u_pass_seq.read_pipe_q[4]$_SDFF_PN0_
    Endpoint: gen_lane[0].u_corr_lane.product_q[8]$_DFF_P_
      4    6.6   32.8   59.6   59.6 v u_pass_seq.read_pipe_q[4]$_SDFF_PN0_/QN (SDFHx4_ASAP7_75t_L)
      2    8.5   19.0   33.8   93.4 v place15226/Y (BUFx6f_ASAP7_75t_L)
     16   24.8   44.5   31.7  125.0 v place15225/Y (BUFx6f_ASAP7_75t_L)
     47   35.1   62.7   70.5  195.5 v place15221/Y (BUFx6f_ASAP7_75t_L)
     ...
                                 -55.5   slack (VIOLATED)

That register is the element select of all lanes (elements 0 and 1 or 2
and 3), and it drove the 512 select inputs of the four lanes through about
270 ps of buffers before the partial products began. The next group of
misses (-47.6 ps) ran from the ``grp_ready`` input (300 ps budget) through the
group former's last-mask decision into the 16-bit sweep counter.

Fix
---

Each lane now registers its own copy of the element select one cycle
earlier, on its own gated clock, so that synthesis cannot merge the copies,
and the sweep counter counts the registered end of the sweep one cycle
later (commit 61f0b30). Neither change is visible at the ports. The bench
passes all 16 items after it. The result is run R03.

Not checked in this run: clock tree, hold, global route and the crossbar
usage. Synthesis merged the eight bank address registers into one set,
which the depth script still counts as one stage; the plan's one register per
bank channel is therefore not in this netlist.
