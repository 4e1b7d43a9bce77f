R15: clean build of release 1.3
================================

R15 builds release 1.2 from an empty build folder, carries the AHB-Lite
ERROR response into its routed database with ``make eco-function``, and signs
release 1.3 off, in the worktree of a clean checkout with ``build/`` linked
to an empty folder. It ran in two commands, both at 10 threads:

- ``make final NUM_CORES=10`` at commit 1a82f01, from the empty folder
  (09:00 to 11:26 UTC, 146 minutes), then ``make eco-synth NUM_CORES=4``
  there (4 minutes);
- ``make signoff-checks NUM_CORES=10 SIGNOFF_ARGS=--record`` at commit
  3b78f7d in the same folder (12:23 UTC on).

3b78f7d changes only ``eco/eco_function.tcl`` and the plan, which no stage
before ``eco-function`` reads, so the second command found synthesis to
``final`` and ``eco-synth`` up to date by their content hashes and ran
``eco-function``, its final report and GDS, and the checks. That is what
``make signoff`` does after it empties the folder; one ``make signoff`` at a
single commit was not run for release 1.3, because the ECO's route was
changed while the base build ran. The base build equals R13's: the same
netlist but for the source paths in its attributes, and the same routed wire
length (494,016 um).

The ECO
-------

``6_0_eco_function.log`` (12:23 to 12:43 UTC, then 6 minutes of final report
and GDS): 13 cells added, the ``hresp`` tie cell removed, 20 fillers taken
out from under the new cells and 158 one-site fillers put back beside them,
28 nets handed to the router. The 14 non-default rules of the 38 clock nets
that carry them took the default spacing for the route. The detailed route
ended with no violation after four passes, in 13.0 minutes with a peak of
16.2 GB (R14: five passes, 35.7 minutes, 30.6 GB). The router wrote all 38
rule nets back without their rule, each differing from its 1.2 entry only by
``TAPER``, and each got its copied 1.2 wire back; no untouched net lost a pin
access point (DRT-1231).

The changed nets were the 28 of the plan. Sign-off counted 32 re-laid: those
28 and four untouched neighbours of the new cells on M2 (``_008681_``,
``_030797_``, ``_030826_``, ``_031111_``), which the router moved to clear
the shorts of its first pass.

Sign-off
--------

The sign-off call of ``make signoff-checks`` (``signoff run
signoff/barometer_uge_eco.toml -j 10 -D flow=build/flow --record``, excerpt
in ``r15_signoff.txt``)::

    PASS  frozen       6 of 6 items passed
    PASS  equiv        6 of 6 items passed
    PASS  slack        36 of 36 items passed
    PASS  lvs          7 of 7 items passed
    PASS  drc          3 of 3 items passed
    FAIL  goals        5 of 6 items passed, 0 s
            fail pending/nets_rerouted: nothing fails under the pending row barometer_uge_eco:goals:nets_rerouted: remove the row
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL barometer_uge_eco (not signed off): 28 passed; failed: goals; not applicable: antenna, rebuilt, levels, faults, record

The only failure was the pending row of the ECO's ceiling on re-laid nets,
which the run met. The row was removed and the run's record row committed at
9cf8f8e.

================================= ================= ======================
Figure                            R13 (release 1.2) R15 (release 1.3)
================================= ================= ======================
cells added, removed, moved       n/a               13, 1, 0
nets re-laid                      n/a               32 (ceiling 40)
setup at SS                       +7.4 ps           +7.4 ps
hold at FF                        +4.0 ps           +1.8 ps
hold at TT, SS                    +8.2, +13.1 ps    +8.8, +13.1 ps
``core_clk`` port-register spread 51.2 ps (SS),     51.2 ps (SS), 51.1 (FF)
                                  51.1 (FF)
``hclk`` port-register spread     18.3 ps (SS),     18.3 ps (SS), 15.4 (FF),
                                  15.4 (FF), 715    716 registers
power at TT, workload             83.7 mW           83.7 mW
wire length                       494,016 um        494,103 um
cell area                         8,299.6 um2       8,301.2 um2
scan shift                        8 chains, 6,879   8 chains, 6,880
================================= ================= ======================

Hold at FF is on the same path in both, ``scan_in[7]`` to the status copy
register ``u_ahb_regs.copy_q[57]`` (its scan input). The input delays of
``hclk`` count from the register that sign-off's ``at_mean_arrival`` picks for
the clock (``flow/constraints/barometer_uge.sdc``, port budgets). With
``hresp_q`` one more ``hclk`` register, that is ``copy_q[110]`` at 109.3 ps
rather than R13's ``cfg_priority[33]`` at 111.5 ps (the FF hold reports of
both runs), so the data arrives 2.2 ps earlier against the same capture
clock. No clock wire of 1.2 moved.

Own checks
----------

Every own check of ``make signoff-checks`` passed on R15's build, each beside
its bad-input case (excerpts in ``r15_checks.txt``): floorplan (45.20% of the
L at start), ports (every port group within 10 um but the clock ports, the
known miss), xbar (at most 77.8% on M2), depth, vt-share, xcheck on the patched
copy's netlist and on the final netlist (4 masks after 17,718 cycles), scan (8
of 8 chains, 6,880 flip-flops, with the chain report of 1.3), clocks and eco.

Release run
-----------

``signoff run signoff/barometer_uge_eco.toml -j 12 -D flow=build/flow
--release --out build/signoff/release`` on R15's build at 9cf8f8e (the record
row committed, the pending row gone), excerpt in ``r15_release.txt``::

    PASS  frozen       6 of 6 items passed, 342 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS barometer_uge_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

``make handoff`` and ``make check-handoff`` at 9cf8f8e on the same build
passed (13.5 and 21.4 minutes at 3 threads, beside the release run): the LEF
keeps the notch and every pin on its side, the SDC of each mode and corner
reads back with the project SDC's slacks, and the views give every port group
within 1.26 ps of the netlist at SS and 0.88 ps at FF. ``hresp`` leaves the
block 322.0 ps after the ``hclk`` edge at the latest and 276.7 ps at the
earliest at SS (185.7 and 160.2 ps at FF), and its views are within 0.8 ps of
that.

What failed or went unchecked
-----------------------------

- R15 is not one uninterrupted ``make signoff``: the base was built by ``make
  final`` at 1a82f01 while the ECO's route was being changed, and the ECO and
  the checks ran at 3b78f7d in the same folder. The sign-off call of ``make
  signoff-checks`` failed on the pending row that its own result made stale;
  the ``--release`` run at 9cf8f8e passed.
- Hold at FF lost 2.2 ps against R13 (+1.8 against +4.0 ps) through the
  choice of the input delays' reference register by sign-off's at_mean_arrival,
  not through a moved wire, as the two runs' FF hold reports show. It is met.
- Why the router judges the 1.2 clock wires by their rule's doubled spacing
  against supply shapes, when the 1.2 route ended without those markers, is
  not known. Sign-off's routing check holds nets with a non-default rule to
  the LEF's spacing, and its DRC ran on 114 of the die's 570 windows.
- The picture of the ECO's cells by unit was not drawn again for R15; the
  committed one is R14's, on the same placement.
