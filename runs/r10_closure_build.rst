R10: clean build with the closure changes, and its sign-off runs
================================================================

``make signoff NUM_CORES=10 SIGNOFF_ARGS="--release --record"`` was started
at commit 3ca809e on an empty build folder (a worktree of its own) and built
the design to GDS without a stop. Stage times (wall clock)::

    1_2_yosys             6:29      3_3_place_gp        15:26
    3_6_place_repair      1:27      4_1_cts              8:38
    5_1_grt              16:46      5_2_route         1:23:02 (28.5 GB)

The detailed router reached no violation in its third pass (R07 kept 4 to its
64th), and the antenna check found none. The two vias that R07's router kept
on the last M3 and M5 tracks before the notch had no track to go to (the
obstructions there start one pitch back now).

What failed around the build
----------------------------

- The signoff command refuses ``--release`` and ``--record`` in one run
  (``SIGNOFF ERROR: CI and releases compare figures with the record; write it
  in a run of your own``), so the target's sign-off call ran nothing. The
  sign-off run was then made by hand on the same build: first
  ``signoff run signoff/barometer_uge.toml -j 10 -D flow=build/flow
  --record``, then the same with ``--release --out build/signoff/release`` at
  commit 884f48c, whose pending rows follow the first run.
- ``SIGNOFF_ARGS`` with a space split into two words in the stage hashes'
  override list, so the target's sub-makes hashed its stages with a stray
  ``--record``. A ``make picture-place`` in the same folder then saw other
  hashes and ran synthesis, floorplan and placement again, and the target's own
  checks did the same in parallel, until both were stopped. Stages from the
  clock tree on (4_1_cts.odb to 6_final.gds) are those of the first build.
  The synthesized netlist written again during the sign-off run equals the
  first one but for its source paths (compared with the netlist of the
  development folder, same RTL), so synthesis repeats exactly.
- ``make check-xcheck`` fails its own bad case: the script synthesizes the
  unchanged RTL with plain Yosys as its baseline, and that netlist leaves
  ``fb_tready`` unknown from cycle 140 after reset. The flow's synthesized
  netlist passes (4 masks, first after 17,718 cycles). The cause is not yet
  found; the row ``xcheck_bad_case`` of ``signoff/pending`` keeps it.

Sign-off run
------------

The ``--record`` run gave::

    SIGNOFF FAIL barometer_uge (not signed off): 23 passed; failed: routing,
    drc, clocks, electrical; open: slack

The ``--release`` run at 884f48c, with those rows gone, gave
``SIGNOFF FAIL barometer_uge (not signed off): 28 passed; failed: slack``
(``runs/r10_release.txt``).

routing, drc, clocks and electrical failed only on their R07 pending rows
(``nothing fails under the pending row ... remove the row``), so every item of
them passed. The rows are gone.

============ ======= ============================================== ===========
Check        Result  Figure (R10)                                   R07
============ ======= ============================================== ===========
slack        open    setup -5.1 ps at SS on 1 of 14,872 endpoints   -13.8 ps,
                     (``u_pair_xbar.lane_b[140]`` to lane 2's       38
                     ``product_q[27]``); hold +5.6 ps at FF;        endpoints;
                     TT +158 ps, FF +217 ps setup; shift met        hold -3.0
routing      pass    0 router violations, 499,115 um of wire        2 markers
drc          pass    0 markers outside the 15 stock rules (49,038   551
                     stock markers), in 114 of 570 windows
clocks       pass    port registers within 38.7 ps of the mean      44.7 ps
                     (limit 41.7), clock-pin slew 45.3 ps at TT
electrical   pass    no slew, capacitance or fanout over its limit  141 pins
power, ir    pass    83.8 mW at TT; static drop 0.78% (5.5 mV)      84.2 mW,
                                                                    0.73%
mutants      pass    29 of 30 and 19 of 20 (survivors 22 and 93)    same
bench,       pass    16 of 16; lines 98.9%, branches 98.1%;         same
coverage,            24 of 24
gatesim
============ ======= ============================================== ===========

Own checks on the same build (``make -o final`` for the ones that follow
the stopped checks, so that no stage ran again):

================== ======= ================================================
Target             Result  Figure
================== ======= ================================================
check-floorplan    pass    start utilization 45.20% of the L
check-xbar         pass    at most 77.7% (M2) in the crossbar region
check-depth        pass    7 register stages
check-vt-share     pass    SLVT 10.8% of 60,212 cells
check-xcheck       fail    synthesized netlist passes; the bad case's own
                           baseline fails (see above)
check-xcheck-final pass    final netlist, 4 masks, first after 17,718 cycles
check-scan         pass    8 of 8 chains, 6,879 flops; fails on a swapped and
                           an inverted chain
check-clocks       fail    ``core_clk`` port-register spread 60.3 ps at SS
                           (plan 60 ps), 58.2 ps at FF; ``hclk`` 18.3 ps
================== ======= ================================================

From ``clocks_slow_func.txt``: ``core_clk`` port registers 289.6 to 350.0 ps
(mean 313.8 ps, the latest ``u_pass_seq.pair_i_q[1]``), SRAM clock pins 289.1
to 334.2 ps (-25 to +20 ps of the mean, R07: +42 to +71 ps). The delay stages
for early leaves are sized at 18 ps a stage and push some bank request
registers late.

Insertion delay at the registers (sign-off's mean): ``core_clk`` 313.9 ps at
SS, 230.9 ps at TT, 185.4 ps at FF; ``hclk`` 207.1, 151.2 and 120.6 ps. Cells
after routing: 66,235 with taps (8,482.1 um2), 117,788 fillers; sign-off counts
60,212 placed cells of 8,306.5 um2 without taps and fill, and 55,002
synthesized cells.

The last setup miss is a lane partial-product path, as in R07, now 5.1 ps on
one endpoint. The timing ECO, which would take such a miss on the routed
database, has not yet routed to the end in a test (see ``make eco`` in the
Makefile), so the final stage does not take it.
