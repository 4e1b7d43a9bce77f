R14: functional ECO of release 1.3 on the database of release 1.2
==================================================================

Release 1.3 adds the AHB-Lite ERROR response of the interface note to the
register file. The plan (Functional ECO of release 1.3) carries it into the
routed database of release 1.2 as an ECO: 13 new cells, the ``hresp`` tie cell
removed, 28 nets changed. R14 is the development of ``make eco-function`` on
R13's ``6_final.odb`` (commit 9cb7a97, the layout of release 1.2), run by hand
in a build folder of its own with the flow's ``run`` target at 10 threads.
The clean ``make signoff`` of release 1.3 was not run, so none of these
figures comes from a clean build.

Incremental route
-----------------

The ECO locks every base cell, places the new ones on sites that only fillers
held, destroys the wires of the changed nets and routes them by incremental
global and detailed route. Three ways of handing the nets to the detailed
router were tried on the same placement.

=============================================== ============ ================= ===========
Nets that the router may lay                    Pass 0       Last pass         Route time
=============================================== ============ ================= ===========
the 28 changed nets, every other net's guides   175          120 (pass 3,      stopped
cleared (the method of ``make eco-route``)                   not falling)
the same, and 104 untouched nets with a wire    390          387 (pass 1)      stopped
within 0.5 um of a new cell laid again
the 28 changed nets, every net keeping its      175          0 (pass 4)        35.7 min
guides
=============================================== ============ ================= ===========

The first way was run once more to the router's sixth pass, with its report
kept (``6_0_eco_function_drc.rpt`` of that run). Of the 120 markers left, 6
are M2 shorts beside the new cells between a changed net or cell and an
untouched neighbour (``_030826_``, ``_030797_``, ``_008681_``, ``_031111_``),
and 114 are spacing markers between untouched clock wires and supply shapes
or cells across the die, on M1 and M2 (a first reading of the report had
counted 4 and 116)
(``clknet_0_u_givens_decomp.input_clk`` 10, ``clknet_0_u_ahb_regs.snapshot_clk``
7, the lane clock roots, ``delaynet_1_hclk``, ``clknet_0_core_clk``). With the
untouched nets' guides cleared the router cannot move either kind. Laying the neighbours again as
well made it worse, since each of them meets other fixed wires. With every
net keeping its guides the router moves what stands in the way, and reached
no violation in its fifth pass. The pass that starts the route covers the
whole die and takes most of the time, as in a full route. ``make eco-route``
of the timing ECO clears the guides in the first way. Its stop on R07 at 184
violations looks alike, but it was not run again.

Two more ways followed, on the same start database and
the same placement, each with every net keeping its guides. All 114 spacing
markers of the first way involve one of the 38 nets that carry the tree
builder's non-default rules (the default width, twice the default spacing):
the roots of both trees, the ``delaynet_*`` nets and the gated clocks of the
lanes, the crossbar, the decompressor and the register file. The markers' gaps
meet the default spacing and not the double one.

=============================================== ============ ================= ===========
Nets that the router may lay                    Pass 0       Last pass         Route time
=============================================== ============ ================= ===========
every net keeping its guides, the 38 untouched  79           0 (pass 5)        32.1 min
nets' rules taken off for the route and put
back after it
every net keeping its guides, the 14 rules      79           0 (pass 4)        14.4 min
taking the default spacing for the route and
their own back after it
=============================================== ============ ================= ===========

The first of these left every clock wire where it was, but the router wrote
the 38 nets back without their rule: their DEF entries came out with
``TAPER`` on the segments that had carried it, and ``signoff run --only
frozen`` on that database counted 72 nets re-laid. Besides the 28 nets of the
plan and the 38 rule nets, it re-laid 6 neighbours of the new cells. The
second way keeps the rules on the nets and lowers their spacing only while
the router runs. Its first run stopped on the ECO's own guard, which compared
a count of each rule net's wire data and found all 38 changed; a run with the
guard on DEF entries found the same, and a comparison of the two DEFs it kept
showed that all 38 differ only by ``TAPER``, again. The script now copies
each rule net's wire before the route and attaches the copy again after it
when the entries differ by ``TAPER`` alone; any other difference fails. That
guard was seen to fail on a bad input: with the wire of ``clknet_0_hclk``
destroyed before it, it stopped the ECO and named that net and no other. The
copy-back itself was proven on R13's database (38 wires copied, destroyed and
attached again gave DEF entries equal to the originals); its first use after a
route is the clean build of release 1.3.

The first complete run then stopped after the route, because the flow's
filler placement took the existing fillers for free space and placed 3,040
more over them (DPL-0033). The sites that the removed fillers leave beside the
new cells are now filled one site at a time.

Result
------

The last run (``6_0_eco_function.log``, 41 minutes in all, 30.6 GB at the
route's peak) placed every new cell within 2 um of the centre of the pins it
reaches, the ``hresp`` port buffer 2.2 um from its pin, and ``hresp_q`` on
the ``hclk`` leaf of ``hreadyout_q``:

================ ====================== ================= =====================================
Cell             Master                 Place (um)        Function
================ ====================== ================= =====================================
eco_write_high   OR2x2_ASAP7_75t_R      55.836, 2.700     a write from 0x20 to 0x7C
eco_write_ro     AND2x2_ASAP7_75t_R     56.322, 2.700
eco_gap_split    XOR2x1_ASAP7_75t_R     55.836, 2.430     the unmapped words below 0x80
eco_gap_low      OR3x1_ASAP7_75t_R      49.680, 5.400
eco_gap          AND3x1_ASAP7_75t_R     47.628, 7.830
eco_refused      OR3x1_ASAP7_75t_R      54.702, 2.430     the refused address
eco_taken        AND4x1_ASAP7_75t_R     56.754, 2.430     a taken transfer, with ``hresetn``
eco_refuse_n     NAND2x1_ASAP7_75t_R    56.160, 4.050     the inverse of ``refuse``
eco_ready_d      AND2x2_ASAP7_75t_R     59.778, 7.830     the new D input of ``hreadyout_q``
eco_hresp_held   NAND3x1_ASAP7_75t_R    59.400, 5.670     the D input of ``hresp_q``
eco_hresp_d      AND2x2_ASAP7_75t_R     56.160, 4.320
eco_hresp_q      SDFHx1_ASAP7_75t_L     60.534, 7.830     ``hresp_q``, on the ``hclk`` chain
eco_hresp_port   BUFx2_ASAP7_75t_L      61.128, 2.160     the port cell of ``hresp``
================ ====================== ================= =====================================

On the global route before the detailed route, the new paths had at least
13.5 ps of hold at FF (``hsel`` to ``hreadyout_q``) and over 1 ns of setup,
so no hold buffer was added. The final report and GDS of variant ``eco``
followed (``do-6_report do-gds``, 6 minutes). ``signoff run
signoff/barometer_uge_eco.toml -j 10`` on that result, with R13's database as
the frozen start, gave::

    PASS  frozen       6 of 6 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  slack        36 of 36 items passed
    PASS  drc          3 of 3 items passed
    FAIL  goals        4 of 5 items passed
            fail nets_rerouted: 85 (at most 40)
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for barometer_uge_eco: run once with --record, and commit it
    SIGNOFF FAIL barometer_uge_eco (not signed off): 28 passed; failed: goals, record

================================= ================= ======================
Figure                            R13 (release 1.2) R14 (ECO on R13)
================================= ================= ======================
cells added, removed, moved       n/a               13, 1, 0
nets re-laid                      n/a               85 (ceiling 40)
router passes, violations         n/a               5, 0
setup at SS                       +7.4 ps           +7.4 ps
hold at FF                        +4.0 ps           +2.2 ps
hold at TT, SS                    +8.2, +13.1 ps    +8.1, +13.3 ps
``hclk`` port-register spread, FF 9.2 ps            9.2 ps (716 registers)
power at TT, workload             83.7 mW           83.7 mW
static IR drop                    0.76%             0.76%
DRC (kit deck)                    0 (114 windows)   0 (114 windows)
scan shift                        8 chains, 6,879   8 chains, 6,880
================================= ================= ======================

Hold at FF is on the same path in both, ``scan_in[7]`` to the status copy
register ``u_ahb_regs.copy_q[57]`` (its scan input). The input's delay counts
from the clock arrival of a reference register on ``hclk``. That register was
``cfg_priority[33]`` at 111.5 ps in R13 and is ``copy_q[338]`` at 110.0 ps
after the ECO, because the router re-laid the ``hclk`` root nets
(``clknet_0_hclk``, ``delaynet_0_hclk``, ``delaynet_2_hclk``) and the tree has
one more sink. The data arrives 1.5 ps earlier with it, and the capture clock
0.4 ps later, so the path lost 1.8 ps. No new path is among the worst.

The own checks of release 1.3 on this result (``make`` with the ECO's build
folder) passed: floorplan, ports (``hresp``'s buffer within the AHB group's
8.2 um), xbar, depth and xcheck on the patched copy's netlist, vt-share,
xcheck on the final netlist, scan (8 of 8 chains, 6,880 flip-flops, with the
chain report of 1.3), clocks and eco. ``make check-clocks`` gave a
``core_clk`` port-register spread of 51.5 ps at SS and 52.0 ps at FF (R13:
51.2 and 51.1 ps). The clock ports stay the known miss of
``signoff/pending`` (``core_clk``'s root 91.2 um from its pin).

``make handoff`` and ``make check-handoff`` on the same result passed at
both corners: every port group's views within 1.3 ps of the netlist,
``hresp``'s clock-to-output within 0.8 ps (322.4 ps at the latest at SS).
``make picture-eco-function`` drew ``runs/img/eco-function_units.png``.

What failed or went unchecked
-----------------------------

- The ECO's ceiling on re-laid nets (85 against 40) is missed, and why the
  router finds 114 spacing markers on the clock wires of the 1.2 layout is
  not known; the two later ways above work round it. Sign-off's DRC passes, but it reads 114 of the die's 570
  windows. Keeping the guides of only the nets beside the new cells, and
  judging only the markers that touch a routed net, would keep the clock
  wires as they are. That needs the router's markers on the unchanged 1.2
  database as the reference, and was not tried.
- None of this comes from a clean ``make signoff``: the base is R13's build,
  and the ECO, the final report and the checks were run stage by stage.
- ``--record`` was not given, so the record check failed, and no release run
  was made.

