R11: clean build with the Vt-swap timing ECO
============================================

R10 left one sign-off miss and one own-check miss, both a few picoseconds on
a routed layout that was otherwise clean: setup at SS at -5.1 ps on one lane
partial-product endpoint, and a ``core_clk`` port-register spread of 60.3 ps
against the plan's 60 ps. Both are now taken by a timing ECO on the routed
database that swaps cells to SLVT and moves no wire. ``make final`` takes its
database.

Cause of the late port registers
--------------------------------

R10's own check named ``u_pass_seq.pair_i_q[1]`` as the latest port register
(350.0 ps at SS). Its clock path shows the cause, which is not the delay
stages for early leaves that the R10 record suspected::

    9   42.0   39.0   39.4  305.1 ^ clkbuf_4_15__f_core_clk_regs/Y (BUFx16f_ASAP7_75t_L)
    4    5.7   16.1   70.5  375.6 ^ clkbuf_leaf_65_core_clk_regs/Y (BUFx16f_ASAP7_75t_L)

Leaves ``clkbuf_leaf_64`` and ``clkbuf_leaf_65`` hang at the far end of the
42 fF branch net of ``clkbuf_4_15__f`` and take 64 to 71 ps from that net to
their outputs, against about 37 ps for the other leaves. The tree builder does
not balance them. Taking one such leaf to SLVT saves about 7.5 ps at SS on its
sinks, measured on R10's final database with its SPEF.

The ECO
-------

``make eco`` runs two sessions on ``5_3_fillcell.odb``, and the final stage
takes ``5_4_eco.odb`` as ``5_route.odb``:

- ``flow/scripts/eco_clock.tcl``, at the slow corner alone: the database is
  extracted in a session of its own, with the platform's via resistances,
  and the leaves that drive port registers later than the earliest plus
  ``ECO_PORT_SKEW`` (55 ps) go to SLVT, a round at a time, with the SPEF read
  again after each round.
- ``flow/scripts/eco_vt.tcl``, at both corners: the worst setup path at SS
  takes SLVT on each of its data cells, one path a round, until setup is at
  ``ECO_SETUP_MARGIN`` (5 ps). A round that takes any corner's worst hold
  under 2 ps, or under its value before if that is lower, gives its
  flip-flops back first and then the rest. Clock cells are left alone.
- Each script checks that every swapped cell keeps its outline and pins and
  that every net keeps its wire, and the setup step fails if a corner ends
  worse than it started. ``make check-eco`` shows both checks failing on a
  swap to another drive strength and on a net without its wire.

Extraction in the ECO reads the same figures as the own clock check and
sign-off on R10's database: spread 60.3 ps, setup -5.1 ps at SS. Its hold at
FF, 5.0 ps, was 0.6 ps under sign-off's 5.6 ps.

What failed on the way
----------------------

The first version swapped with ``repair_timing -sequence vt_swap``. On R10's
database it reached +8.7 ps with two swaps, but a sign-off run on the result
failed lvs and parasitics::

    fail opens: 8 of 61251 nets open: _001422_ (place10998/A on M1 at 150.373 72.018 um
      does not reach place10995/A), ...
    fail hold/func/FF: -0.00738 ns (at least 0), u_pair_xbar.lane_b[139]$_DFF_P_/QN to
      u_pair_xbar.onehot_a_q[46]$_SDFFE_PN0P_/SI

A comparison of every net's wire before and after showed that the resizer had
destroyed the wires of 8 nets near the cells that it tried, and one of its
two swaps was a flip-flop on a scan path, whose faster clock-to-output broke
hold once that net lost its wire. The ECO now swaps with ``replace_cell``
(no wire changed on the same database), reads the SPEF again after each
round, because the timer drops the parasitics of a swapped cell's nets, and
checks every wire before it writes the database. Without the SPEF read, the
first swap seemed to take its endpoint from -5.1 to +21.4 ps, and four such
swaps left +7.8 ps once the SPEF was read again.

Sign-off on R10's database with the ECO
---------------------------------------

Before the clean build, the ECO of this commit ran on a copy of R10's
``5_3_fillcell.odb`` (4 threads), the final stage followed, and a whole
``signoff run`` (``-j 4``, no record) gave::

    SIGNOFF PASS barometer_uge: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

=================== ==================== =====================================
Figure              R10                  R10 database with the ECO
=================== ==================== =====================================
setup at SS         -5.1 ps (1 endpoint) +8.7 ps
hold at FF          +5.6 ps              +5.6 ps
port registers      38.7 ps from mean    35.7 ps from mean
clock-pin slew, TT  45.3 ps              45.3 ps
cells swapped       n/a                  3 leaf buffers, 25 data cells
SLVT share          10.8%                10.9% of 60,212 cells
power, IR drop      83.8 mW, 0.78%       83.8 mW, 0.78%
drc, routing        0, 0                 0, 0
=================== ==================== =====================================

Clean build
-----------

``make signoff NUM_CORES=10 SIGNOFF_ARGS=--record`` ran at commit 58e8838 on
a clean worktree with an empty build folder, from 14:16 to 17:20, without a
stop: the flow to GDS took 2 h 8 min (synthesis 3:28, global placement 12:21,
clock tree 8:40, global route 16:16, detailed route 1:09:58 at 27.9 GB, the
ECO 5:32, final 5:15), the sign-off call 23 min and the own checks 33 min.

Every database up to the ECO's is bit for bit the one of R10 and of the trial
above (``1_synth.odb`` to ``5_3_fillcell.odb`` and ``5_4_eco.odb`` have the
same SHA-1), so the flow repeats exactly at a fixed thread count and across
checkouts. The router again reached 0 violations in its third pass. The ECO
printed::

    eco: round 1, core_clk port registers from 289.6 to 350.0 ps, spread 60.3 ps
    eco: clkbuf_leaf_55_core_clk_regs from BUFx16f_ASAP7_75t_L to BUFx16f_ASAP7_75t_SL
    eco: clkbuf_leaf_64_core_clk_regs from BUFx16f_ASAP7_75t_L to BUFx16f_ASAP7_75t_SL
    eco: clkbuf_leaf_65_core_clk_regs from BUFx16f_ASAP7_75t_L to BUFx16f_ASAP7_75t_SL
    eco: round 2, core_clk port registers from 289.6 to 342.5 ps, spread 52.8 ps
    eco: round 1, 14 cells to SLVT on gen_lane[2].u_corr_lane.product_q[27]$_DFF_P_/D, -5.1 ps before, worst setup now 1.4 ps
    eco: round 2, 11 cells to SLVT on gen_lane[2].u_corr_lane.product_q[97]$_DFF_P_/D, 1.4 ps before, worst setup now 8.7 ps
    eco: after Vt swap, slow setup 8.7 ps, hold 16.9 ps
    eco: after Vt swap, fast setup 217.2 ps, hold 5.0 ps

The target's sign-off call gave::

    SIGNOFF PASS barometer_uge: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

============ ======= ==============================================
Check        Result  Figure (R11)
============ ======= ==============================================
slack        pass    setup +8.7 ps at SS, +158.0 ps at TT, +217.2 ps
                     at FF; hold +5.6 ps at FF, +10.6 ps at TT,
                     +17.1 ps at SS; shift met
routing      pass    0 router violations, 499,115 um of wire
drc          pass    0 markers outside the 15 stock rules (49,038
                     stock markers), in 114 of 570 windows
clocks       pass    port registers within 35.7 ps of the mean
                     (limit 41.7), clock-pin slew 45.3 ps at TT
electrical   pass    no slew, capacitance or fanout over its limit
power, ir    pass    83.8 mW at TT; static drop 0.78% (5.5 mV)
lvs, equiv   pass    no open or short; equivalent to the RTL with
                     scan_en and test_mode at 0
mutants      pass    29 of 30 and 19 of 20 (survivors 22 and 93)
bench,       pass    16 of 16; lines 98.9%, branches 98.1%;
coverage,            24 of 24
gatesim
============ ======= ==============================================

The own checks that followed all passed, and ``make signoff`` exited 0:

================== ======= ================================================
Target             Result  Figure (R11)
================== ======= ================================================
check-floorplan    pass    start utilization 45.20% of the L
check-xbar         pass    at most 77.7% (M2) in the crossbar region
check-depth        pass    7 register stages
check-vt-share     pass    SLVT 10.9% of 60,212 cells (R10 10.8%)
check-xcheck       pass    synthesized netlist, 4 masks, first after 17,718
                           cycles; the bad case's baseline passes and its
                           mutant fails with ``grp_valid`` unknown
check-xcheck-final pass    final netlist, 4 masks, first after 17,718 cycles
check-scan         pass    8 of 8 chains, 6,879 flops; fails on a swapped and
                           an inverted chain
check-clocks       pass    ``core_clk`` port-register spread 52.8 ps at SS
                           and 55.2 ps at FF (plan 60 ps, R10 60.3 and 58.2);
                           ``hclk`` 18.3 and 15.3 ps
check-eco          pass    takes a Vt swap, refuses a swap to BUFx4 and a net
                           without its wire
================== ======= ================================================

From ``clocks_slow_func.txt``: ``core_clk`` port registers 289.6 to 342.5 ps
(mean 313.7 ps), the latest now ``u_pair_xbar.onehot_b_q[53]``; SRAM clock
pins 289.1 to 334.2 ps.

After the sign-off run, ``make -o final handoff`` and ``make -o final -o handoff
check-handoff`` ran on the same build at commit 7771412. The views repeat R10's
misses exactly (``grp_ready`` 13.9 ps at SS and 10.5 ps at FF, ``grp_last``
6.1 ps at FF), since the layout is R10's. The cause and a placement trial of
the fix are in the R12 record.

Release run
-----------

At commit 7771412, which adds R11's row to ``runs/signoff.csv``, ``signoff run
signoff/barometer_uge.toml -j 6 -D flow=build/flow --release --out
build/signoff/release`` on R11's build gave ``SIGNOFF PASS barometer_uge: 29
passed; not applicable: frozen, antenna, rebuilt, levels, faults``, the record
check comparing 16 figures (``runs/r11_release.txt``). That commit with the
views of ``make handoff`` is release 1.1.
