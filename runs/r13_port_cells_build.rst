R13: clean build with the port cells held at their pins
=======================================================

R10's and R11's timing views missed flat timing by 13.9 ps on ``grp_ready``
and 6.1 ps on ``grp_last`` (``make check-handoff``), because the global placer
had pulled their port buffers 131 and 139 um from their pins. R13 is the first
build with the port-cell rule of the plan (Port cells and the group-mask
boundary): every cell on a port net goes back to its pin after global
placement and after the clock-tree stage's repair
(``flow/scripts/port_cells.tcl``), and ``scripts/check_port_cells.tcl``
measures it by port group.

Two attempts that were not kept
-------------------------------

Placement region for the group former. The global placer's region support was
tried on R11's database after pin placement (``3_2_place_iop.odb``, 8 and 4
threads, ``-density 0.5 -overflow 0.3``): first the former's 82 registers in a
28 x 28 um region beside the inner corner, then the registers with their logic
cone, 836 cells and 102.7 um2, in a 36 x 36 um region, once as an inclusive
and once as a suggested region. Each time the placer counted the whole die's
fixed area against the region (``Fixed instances area: 18406.725 um^2`` for a
region of 784 or 1,275 um2, ``Utilization: -0.703 %``), set the region's
target density to -0.0000 and stopped::

    [ERROR GPL-0304] RePlAce diverged at initial iteration with steplength being nan.

Clock-port buffers (R13a, commit fc56d52). A BUFx16f at each clock pin, put in
before the tree was built, let the tree builder build a different tree. At
the clock-tree stage (``scripts/report_clocks.tcl``, SS, ``func``, placement
parasitics) it gave, against R11's tree on the same placement:

==================================== ============ ============
Figure at the clock-tree stage       R11          R13a
==================================== ============ ============
``core_clk`` port registers          329.6 to     434.5 to
                                     387.8 ps     478.6 ps
``core_clk`` port-register skew      58.2 ps      44.2 ps
``hclk`` port registers              215.2 to     237.2 to
                                     233.6 ps     253.5 ps
worst clock slew                     170.5 ps     302.0 ps
                                     (root input) (an ICG
                                                  output)
==================================== ============ ============

The latest register went over the plan's 400 ps insertion delay, so the run
was stopped in global routing and the change taken back (9cb7a97). The clock
ports keep the root that the tree builder places, and the check reports their
distance as a known miss.

Clean build
-----------

``make signoff NUM_CORES=10 SIGNOFF_ARGS=--record`` ran at commit 9cb7a97 on a
clean worktree with an empty build folder, from 21:21 to 00:46 (UTC), without
a stop: synthesis 5 min, global placement 13:15, clock tree 7:53, global route
13:53, detailed route 1:18:34 at 28.5 GB, the ECO 6 min, final 5 min, then the
sign-off call (23 min) and the own checks.

The placement is the trial R12's: at placement (``scripts/report_timing.tcl``,
SS) setup -2.7 ps, total -2.9 ps, hold +9.6 ps, the same as R12. The router
reached 0 violations in its sixth pass (R11: third). The ECO printed::

    eco: round 1, core_clk port registers from 291.4 to 348.7 ps, spread 57.3 ps
    eco: clock_delay_buffer_6_1 from BUFx4_ASAP7_75t_L to BUFx4_ASAP7_75t_SL
    eco: round 2, core_clk port registers from 291.4 to 342.5 ps, spread 51.2 ps
    eco: routed, clock trimmed, slow setup 0.3 ps, hold 12.0 ps
    eco: routed, clock trimmed, fast setup 209.3 ps, hold 1.4 ps
    eco: round 1, 14 cells to SLVT on gen_lane[2].u_corr_lane.product_q[116]$_DFF_P_/D, 0.3 ps before, worst setup now 0.8 ps
    eco: round 2, 12 cells to SLVT on gen_lane[2].u_corr_lane.product_q[97]$_DFF_P_/D, 0.8 ps before, worst setup now 0.9 ps
    eco: round 3, 14 cells to SLVT on gen_lane[2].u_corr_lane.product_q[27]$_DFF_P_/D, 0.9 ps before, worst setup now 7.4 ps
    eco: after Vt swap, slow setup 7.4 ps, hold 12.0 ps
    eco: after Vt swap, fast setup 209.3 ps, hold 1.4 ps

Port cells
----------

Farthest cell on a port net by group (``scripts/check_port_cells.tcl``;
Manhattan distance from the pin's centre to the cell's origin, limit 10 um).
R11's figures are the same script on R11's databases:

======== ======================================= =====================================================
Group    R11 placed / final (um)                 R13 placed / final (um)
======== ======================================= =====================================================
feedback 48.7 / 12.3 (hold buffer)               9.2 / 3.8
masks    137.7 / 137.7 (``grp_last``)            6.3 / 6.6
AHB      21.9 / 12.3 (hold buffer)               9.3 / 8.2
resets   3.2 / 2.9                               3.5 / 2.9
scan     3.3 / 3.2                               3.4 / 3.4
test     83.6 / 83.9 (``test_mode``)             2.3 / 2.3
clocks   not measured / 91.2 (``core_clk`` root) not measured / 91.2 (``core_clk`` root), a known miss
======== ======================================= =====================================================

On R11's global placement and placed database the check fails four groups,
and on its final database five; on R13's it passes every group but the
clock ports' known miss. Six input ports have no cell on their net
(``haddr[1:0]``, ``hsize[2:0]``, ``htrans[0]``; the logic does not read them).

Group-mask boundary
-------------------

Worst paths through the ``grp_`` ports on R13's final database with its SPEF
and the block's constraints in ``func`` (a session of OpenSTA; its worst
setup, +7.4 ps at SS, and worst hold, +13.1 ps at SS and +3.9 ps at FF, are
within 0.1 ps of the sign-off run's):

============================ ==================== ==================== ====================
Path                         placement, SS        final, SS            final, FF
============================ ==================== ==================== ====================
``grp_ready`` setup          +0.9 ps              +76.3 ps             +244.4 ps
``grp_ready`` setup endpoint pass sequencer state former slot register pass sequencer state
``grp_ready`` hold           n/a                  +49.8 ps             +40.2 ps
outputs setup (``grp_last``) +260.4 ps            +237.8 ps            +363.8 ps
outputs hold (``grp_mask``)  n/a                  +184.6 ps            +82.4 ps
============================ ==================== ==================== ====================

At placement the clocks are ideal; on the final database the input delay
counts from the reference register's clock arrival and each endpoint has its
own. At SS the worst ``grp_ready`` path on the final database ends at the
former's slot register (``candidate_q[2]``), at FF at the pass sequencer's
state. Why the SS endpoint moved was not traced.

Sign-off
--------

The target's sign-off call gave::

    SIGNOFF PASS barometer_uge: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

============ ======= ==============================================
Check        Result  Figure (R13; R11 in brackets)
============ ======= ==============================================
slack        pass    setup +7.4 ps at SS (+8.7), +153.3 ps at TT,
                     +213.3 ps at FF; hold +4.0 ps at FF (+5.6),
                     +8.2 ps at TT, +13.1 ps at SS; shift met
routing      pass    0 router violations; global route 15.80% used,
                     no overflow (15.97%)
drc          pass    0 markers outside the 15 stock rules (49,077
                     stock markers), in 114 of 570 windows
clocks       pass    port registers within 31.4 ps of the mean
                     (35.7; limit 41.7), clock-pin slew 43.0 ps at
                     TT (45.3)
electrical   pass    no slew, capacitance or fanout over its limit
power, ir    pass    83.7 mW at TT (83.8); static drop 0.76%, 5.3 mV
                     (0.78%)
lvs, equiv   pass    no open or short; equivalent to the RTL
mutants      pass    29 of 30 and 19 of 20 (survivors 22 and 93)
bench,       pass    16 of 16; lines 98.9%, branches 98.1%;
coverage,            24 of 24
gatesim
============ ======= ==============================================

The hold at FF, +4.0 ps, is on ``scan_in[7]`` to an AHB settings register in
``func``; R11's +5.6 ps was elsewhere.

The own checks that followed all passed, and ``make signoff`` exited 0:

================== ======= ================================================
Target             Result  Figure (R13)
================== ======= ================================================
check-floorplan    pass    start utilization 45.20% of the L; port cells of
                           the global placement within 9.3 um
check-ports        pass    port cells within 9.3 um on the placed and 8.2 um
                           on the final database, the clock ports a known
                           miss (91.2 um)
check-xbar         pass    at most 77.8% (M2) in the crossbar region (R11
                           77.7%)
check-depth        pass    7 register stages
check-vt-share     pass    SLVT 11.0% of 60,156 cells (R11 10.9%)
check-xcheck       pass    synthesized netlist, 4 masks, first after 17,718
                           cycles; the bad case's mutant fails
check-xcheck-final pass    final netlist, 4 masks, first after 17,718 cycles
check-scan         pass    8 of 8 chains, 6,879 flops; fails on a swapped and
                           an inverted chain
check-clocks       pass    ``core_clk`` port-register spread 51.2 ps at SS
                           and 51.1 ps at FF (plan 60 ps, R11 52.8 and
                           55.2); ``hclk`` 18.3 and 15.4 ps
check-eco          pass    takes a Vt swap, refuses a swap to BUFx4 and a net
                           without its wire
================== ======= ================================================

Excerpts are in ``runs/r13_checks.txt`` and ``runs/r13_signoff.txt``.

Hand-off views
--------------

``make handoff`` and ``make check-handoff`` (4 threads) ran on R13's build at
9cb7a97 while the sign-off call ran. ``check-handoff`` passed, with its bad
cases failing as they must. Timing views against the netlist, model less
netlist, largest difference by port group (tolerance 5 ps):

============ ===== =================== =================== =================== ===================
Group        Ports SS setup / max      SS hold / min       FF setup / max      FF hold / min
============ ===== =================== =================== =================== ===================
AHB in       48    -0.22 ps            -1.09 ps            -0.24 ps            -0.61 ps
AHB out      34    -1.08 ps            +0.31 ps            -0.72 ps            -0.17 ps
fb_ in       79    -0.09 ps            -0.55 ps            -0.08 ps            -0.26 ps
fb_ out      1     -0.89 ps            +0.28 ps            -0.56 ps            -0.02 ps
grp_ in      1     -0.10 ps            -0.97 ps            -0.11 ps            -0.41 ps
grp_ out     18    -1.26 ps            +0.33 ps            -0.88 ps            -0.34 ps
resets in    2     -0.09 ps            -1.04 ps            -0.12 ps            -0.47 ps
scan in      8     -0.07 ps            -0.52 ps            -0.07 ps            -0.25 ps
scan out     8     -0.95 ps            +0.33 ps            -0.61 ps            -0.03 ps
============ ===== =================== =================== =================== ===================

R11's views missed on ``grp_ready`` by 13.9 ps at SS and 10.5 ps at FF and on
``grp_last`` by 6.1 ps at FF. The clock ports, ``scan_en`` and ``test_mode``
are not compared (clocks and constants in ``func``). The LEF's notch stand-in,
pin sides and supply pins and the SDC read-back (30,128 slacks per mode and
corner, none differing) pass as for R11.

Release run
-----------

At commit 74faeba, which adds R13's row to ``runs/signoff.csv``, these
records and the pending list without the hand-off row, ``signoff run
signoff/barometer_uge.toml -j 14 -D flow=build/flow --release --out
build/signoff/release`` on R13's build gave ``SIGNOFF PASS barometer_uge: 29
passed; not applicable: frozen, antenna, rebuilt, levels, faults``
(``runs/r13_release.txt``). That commit with the views of ``make handoff`` is
release 1.2.
