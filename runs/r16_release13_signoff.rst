R16: one clean make signoff of release 1.3
==========================================

R16 is one ``make signoff NUM_CORES=10`` at commit ed61376, in a fresh clone
of the repository with ``build/`` linked to an empty folder. It emptied the
flow folder, built release 1.2 from its committed sources, made the patched
copy of release 1.3, synthesized it, carried the change into 1.2's routed
database with ``make eco-function``, and ran ``make signoff-checks``: the
sign-off call and every own check. It ran without a stop from 14:53:42 to
18:02:27 UTC (189 minutes) and exited 0.

============================ =========== ==========================================
Step                         Ended (UTC) Notes
============================ =========== ==========================================
synthesis of 1.2             14:57
placement                    15:13
clock tree                   15:21
global route                 15:34
detailed route               16:43       65.0 min, peak 28.3 GB
timing ECO, final report     16:58
synthesis of 1.3 (eco)       17:03
``eco-function``             17:22       detailed route 13.0 min, peak 16.1 GB
final report and GDS of 1.3  17:28
sign-off call and own checks 18:02
============================ =========== ==========================================

The build equals R15's
----------------------

R15 built the same two releases in two commands at two commits (1a82f01 for
the base, 3b78f7d for the ECO). R16's results compared with R15's byte by
byte: the base ``6_final.def`` and ``6_final.v`` are equal, and so are the
ECO's ``6_final.def`` and ``6_final.v``. The ECO's SPEF differs only in its
``*DATE`` line, and its GDS, of the same size, only in the date fields of
the library and cell headers (232 records, 1,392 bytes; read with a short
record walk, not committed). Every figure of the sign-off report equals
R15's but the bench's wall time (``rtl_simulation_s``, 9.9 against 13.7 s).

The ECO, from ``6_0_eco_function.log``: 13 cells added (``eco_*``), the
``hresp`` tie cell ``_101737__1`` removed, 20 fillers under the new cells
taken out, the 28 planned nets handed to the router, no hold buffer needed
on the new paths. The detailed route ended with 0 violations after four
passes (79, 7, 10, 0), and each of the 38 clock nets with a non-default rule
got its 1.2 wire back. Sign-off counted 32 nets re-laid (the 28 and the
same four M2 neighbours as R15) and 0 base cells moved.

Sign-off
--------

The sign-off call of ``make signoff`` (``signoff run
signoff/barometer_uge_eco.toml -j 10 -D flow=build/flow``, without
``--record``, so the record check compared the run with R15's row in
``signoff.csv``), excerpt in ``r16_signoff.txt``::

    PASS  equiv        6 of 6 items passed, 181 s
    PASS  slack        36 of 36 items passed, 213 s
    PASS  frozen       6 of 6 items passed, 297 s
    PASS  rtl          6 of 6 items passed, 886 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS barometer_uge_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

================================= ================= ======================
Figure                            R13 (release 1.2) R16 (release 1.3)
================================= ================= ======================
cells added, removed, moved       n/a               13, 1, 0
nets re-laid                      n/a               32 (ceiling 40)
router passes, violations         n/a               4, 0
setup at SS                       +7.4 ps           +7.4 ps
hold at FF                        +4.0 ps           +1.8 ps
hold at TT, SS                    +8.2, +13.1 ps    +8.8, +13.1 ps
power at TT, workload             83.7 mW           83.7 mW
static IR drop                    0.76%             0.76% (5.3 mV)
DRC windows                       114 of 570        114 of 570, 0 judged
                                                    markers
wire length                       494,016 um        494,103 um
================================= ================= ======================

Setup at SS is R13's, on the same path. Hold at FF lost 2.2 ps, on the same
path (``scan_in[7]`` to ``u_ahb_regs.copy_q[57]``), for the reason that R15's
record gives from the two runs' FF hold reports: the input delays of
``hclk`` count from the register that sign-off's ``at_mean_arrival`` picks
for the clock, and with ``hresp_q`` one more ``hclk`` register that is
``copy_q[110]`` at 109.3 ps rather than ``cfg_priority[33]`` at 111.5 ps.
No clock wire of 1.2 moved. The hold report was not read again for R16,
whose netlist, wires and figures equal R15's.

Own checks
----------

Every own check of ``make signoff`` passed, each beside its bad-input case
(excerpts in ``r16_checks.txt``): floorplan (45.20% of the L at start),
ports (every port group within 10 um but the clock ports, the known miss of
``signoff/pending``; ``hresp``'s driver ``eco_hresp_port`` within it),
xbar (at most 77.8% on M2), depth (7 stages), vt-share (11.0% SLVT of 60,168
cells), xcheck on the netlist of the patched copy and on the final netlist (4
masks after 17,718 cycles), scan (8 of 8 chains, 6,880 flip-flops), clocks
(``core_clk`` port registers 51.2 ps at SS, 51.1 ps at FF) and eco.

Hand-off and release run
------------------------

``make handoff NUM_CORES=3`` and then ``make check-handoff NUM_CORES=3`` on
R16's build at ed61376 passed (18:06 to 18:38 UTC, beside the release run):
the LEF keeps the notch and every pin on its side, the SDC of each mode and
corner reads back with the project SDC's slacks, and the views give every
port group within 1.26 ps of the netlist at SS and 0.88 ps at FF. The two
view tables equal R15's line for line (excerpt in ``r16_checks.txt``).
``hresp``'s arc was not measured again: its netlist, SPEF and views' table
rows are R15's (322.0 ps after the ``hclk`` edge at the latest and 276.7 ps
at the earliest at SS, 185.7 and 160.2 ps at FF).

``signoff run signoff/barometer_uge_eco.toml -j 12 -D flow=build/flow
--release --out build/signoff/release`` on R16's build at ed61376 (18:06 to
18:33 UTC), excerpt in ``r16_release.txt``::

    PASS  frozen       6 of 6 items passed, 438 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS barometer_uge_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

What failed or went unchecked
-----------------------------

- Hold at FF is 2.2 ps below R13's (+1.8 against +4.0 ps), as above. It is
  met.
- Why the router judges the 1.2 clock wires by their rule's doubled spacing
  against supply shapes, when the 1.2 route ended without those markers, is
  not known; the ECO's route gives those rules the default spacing and puts
  the 1.2 wires back (plan, Placement and routing). Sign-off's routing check
  holds nets with a non-default rule to the LEF's spacing, and its DRC ran
  on 114 of the die's 570 windows.
- The timing ECO ``make eco-route`` was not run; it is not on the path to
  ``final``.
- The FF hold report and the layout picture were not made again for R16.
