Runs
====

One line per run that decided something. Timing is setup at SS (0.63 V,
100 C) with the 5% derates. Up to R05 it was read with
``scripts/report_timing.tcl`` on the named database with placement
parasitics (ideal clocks before R05), R06 and R09 give the global-route stage's own
repair figures, R08 the clock tree step's repair on R07's placement (tree B),
and R07 and R10 the sign-off run on the extracted final layout, whose hold
figure is the worst of SS and FF. DRC is the detailed router's count of
violation places.

===== ======== ============ ========= ========== ==== ======== ===== =========== ======= ===================================
Run   Commit   Stage        WNS (ps)  TNS (ps)   Hold Overflow DRC   Area (um2)  Cells   Record
===== ======== ============ ========= ========== ==== ======== ===== =========== ======= ===================================
R01   9465798  synthesis    n/a       n/a        n/a  n/a      n/a   7,094       54,102  r01_first_synthesis.rst
R02   9465798  placement    -55.5     -8,348     n/a  n/a      n/a   8,029       62,036  r02_trial_placement.rst
R03   61f0b30  placement    -151.0    -7,278     n/a  n/a      n/a   8,033       62,241  r03_placement_after_lane_fix.rst
R04   703b7f8  placement    -97.2     -7,556     n/a  n/a      n/a   8,000       61,870  r04_placement_scan_en_setup.rst
R04r  703b7f8  place repair -4.2      -16.0      n/a  n/a      n/a   8,004       61,890  r04_placement_scan_en_setup.rst
R05   65da0f0  clock tree   -17.3     -90.1      12.4 n/a      n/a   8,418       65,906  r05_clock_tree.rst
R06   17a638d  global route -6.6      -6.6       10.0 0        n/a   n/a         n/a     r06_global_route.rst
R07   88efccf  GDS, signoff -13.8     -162.5     -3.0 0        2     8,471       66,394  r07_clean_build.rst
R08   3ca809e* clock tree   +0.1      0.0        10.0 n/a      n/a   n/a         n/a     r08_clock_tree_trials.rst
R09   3ca809e* global route +0.07     0.0        15.3 0        n/a   8,680       68,966  r09_global_route_closure.rst
R10   3ca809e  GDS, signoff -5.1      -5.1       5.6  0        0     8,482       66,235  r10_closure_build.rst
R11   58e8838  GDS, signoff +8.7      0.0        5.6  0        0     8,482       66,235  r11_eco_build.rst
R12   58e8838* placement    -2.7      -2.9       9.6  n/a      n/a   7,914       60,364  r12_port_buffer_trial.rst
R13a  fc56d52  clock tree   n/a       n/a        n/a  n/a      n/a   n/a         n/a     r13_port_cells_build.rst
R13   9cb7a97  GDS, signoff +7.4      0.0        4.0  0        0     8,475       66,179  r13_port_cells_build.rst
R14   702d519* ECO, signoff +7.4      0.0        2.2  n/a      0     8,477       66,191  r14_eco_function.rst
R15   3b78f7d* GDS, ECO,    +7.4      0.0        1.8  0        0     8,477       66,191  r15_release13_build.rst
               signoff
R16   ed61376  GDS, ECO,    +7.4      0.0        1.8  0        0     8,477       66,191  r16_release13_signoff.rst
               signoff
R17   6fd68d3  GDS, signoff +4.3      0.0        5.5  0        0     8,353       60,863  r18_release14_build.rst
R18   13b527a  GDS, signoff +5.2      0.0        9.0  0        0     8,350       60,824  r18_release14_build.rst
R19   b0f4d75  GDS, signoff +7.2      0.0        6.1  0        0     8,492       62,633  r19_release15_build.rst
R20   3145c9d  GDS, signoff +7.2      0.0        6.1  0        0     8,492       62,633  r19_release15_build.rst
===== ======== ============ ========= ========== ==== ======== ===== =========== ======= ===================================

R08 and R09 (marked *) ran on the flow changes before they were committed in
3ca809e, R09 without the last three that its record names. R12 (marked *)
ran on 58e8838 with the uncommitted hook lines that its record gives. R13a, the clock-port buffers, was stopped in global routing after its clock tree
went over the insertion-delay target, and gave no timing figures. R14 (marked *) is the functional ECO of release 1.3 on R13's database, run
stage by stage with the ECO script of 702d519, not a clean build; its area and
cells are R13's with the ECO's 13 cells added and one removed. R15 (marked *)
built release 1.2 from an empty folder with ``make final`` at 1a82f01 and ran
``make signoff-checks`` at 3b78f7d in the same folder, whose 1.2 stages were
up to date by their hashes; its base equals R13's, so its area and cells are
R14's. R16 is one ``make signoff`` at ed61376 from an empty folder; its
base and ECO DEF files and netlists equal R15's byte for byte, so its area
and cells are R15's. R17 and R18 are the new layout of release 1.4 from the
tree's RTL: R17 ran ``make signoff-checks`` at dd1b20a, whose layout inputs
equal 6fd68d3's, and R18 ran ``make final`` in a copy of R17's folder, whose
synthesis was up to date by its hash. R19 and R20 are one ``make signoff`` each
from an empty folder, the layout of release 1.5; R20 differs from R19 only in
the four-state reset check's script, and its layout equals R19's. From R17 on, cells count the placed
instances of the sign-off report. Area is the standard-cell area with taps (macros excluded), and for R01 the
synthesized standard-cell area. Cells are the placed instances without the
macros, and for R01 the synthesized cells. R04r is the R04 database after the
flow's post-placement setup repair.
