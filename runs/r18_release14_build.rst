R17 and R18: the layout of release 1.4
======================================

Release 1.4 is a new layout from ``rtl/``, which now holds the ERROR
response of release 1.3 and the two register-file mends. Both runs used
``make final NUM_CORES=10`` and then ``make signoff-checks NUM_CORES=10
SIGNOFF_ARGS=--record`` in the same folder, each in a fresh clone with
``build/`` linked to a folder under /var/cache.

The register-file faults
------------------------

Releases 1.0 to 1.3 share two faults of ``rtl/ahb_regs.sv``:

- A start written as ``core_rst_n`` is released was taken by the core and
  still flagged in START_CANCELLED. The ``hclk`` side withdrew a request on
  ``core_reset_seen``, which shows the reset for one to two ``hclk`` cycles
  after the release, while the core, already out of reset, took the request
  as soon as it passed its synchronizer.
- After an ``hresetn`` of more than a few cycles, the first status copy
  after release loaded the snapshot that the core had taken when the reset
  began, so a read in the third cycle after release showed the state from
  before the reset (ORPHAN_BEATS 1 where the core held 4).

The mend lets the register file decide and the core follow. A start whose
write ends while the core reset is seen raises no request and is flagged at
once. A raised request is withdrawn only after the reset has been seen at
two successive ``hclk`` edges with no acknowledge, and the core keeps its
acknowledge, and its request synchronizer, running through its reset, so an
acknowledge given just before the reset still arrives. The status handshake
also runs through ``core_rst_n``, so the snapshot changes only at a capture,
and after ``hresetn`` the copy loads only the answer to a request raised
after the release. Two flip-flops are added, so the ``hclk`` chain holds
718.

The bench's ``test=resets`` run gained both cases. The start is written
with ``core_rst_n`` released at 19 positions, from nine ``core_clk`` edges
before the end of its data phase to nine after, at six phases of
``core_clk`` against ``hclk`` (114 trials), and one start at the third edge
runs its whole sweep. The reads after a 48-cycle ``hresetn`` follow. On the
RTL before the mend (commit ac0e02c) the run fails with 34 failures, among
them::

    BENCH FAIL CHECK RELEASE start ending at hclk edge 1 after the release of core_rst_n (position -2, phase 53 ps) taken with START_CANCELLED 1, STATUS 0x103
    ORPHAN_BEATS/STATUS from the first cycle after the release of hresetn: 0/001 1/001 4/000 ...

and on the mended RTL every run passes (23 starts taken, 91 withdrawn, each
flag matching its outcome; reads 0 then 4).

R17: the port-cell check missed by 0.3 um
-----------------------------------------

R17 built commit 6fd68d3 (02:52 to 03:58 UTC) and its sign-off checks ran at
dd1b20a, which changed only the bench, the documents and the Makefile's
targets. The sign-off call gave ``SIGNOFF PASS barometer_uge: 28 passed``,
but ``make check-ports`` failed on the placed database::

    FAIL  port cells feedback        80 ports, farthest 10.3 um (fb_tuser[7], BUFx2_ASAP7_75t_L), limit 10.0 um

The flow puts a port cell back at its pin after global placement only when
it lies 10 um or more away. ``fb_tuser[7]``'s buffer was left at 9.9 um, and
the detailed placement of the next step moved it to 10.3 um. On the final
database every port group was within 4.2 um, but the check covers both.
Commit 13b527a puts a cell back from 8 um on, which leaves 2 um for the
legalizer. The change moves port cells, so the layout was built again from
the floorplan.

R18
---

R18 is ``make final NUM_CORES=10`` at 13b527a in a copy of R17's flow folder:
synthesis was up to date by its hash (its inputs had not changed), and every
stage from the floorplan on ran again (04:15 to 05:16 UTC). The global
placement hook put 54 port cells back at their pins, the clock-tree hook
one. The detailed route ended with 0 violations. After routing, setup at SS
was -2.1 ps, and the timing ECO swapped 41 data cells to SLVT in three
rounds to +5.2 ps, and no clock buffer. ``make signoff-checks`` then ran
at the same commit (05:20 to 05:37 UTC).

============================ ================ ================
Figure                       R13 (release 1.2) R18 (release 1.4)
============================ ================ ================
setup at SS                  +7.4 ps          +5.2 ps
hold at FF, TT, SS           +4.0, +8.2,      +9.0, +15.0,
                             +13.1 ps         +17.6 ps
power at TT, workload        83.7 mW          83.6 mW
static IR drop (VDD, VSS)    0.76%            0.79%, 1.13% (7.9 mV)
cells (placed, no macros)    60,156           60,824
standard-cell area           8,299.6 um2      8,350.1 um2
wire length                  494,016 um       480,745 um
synthesized cells (size)     55,002           54,743
port cells, placed / final   9.3 / 8.2 um     8.3 / 7.2 um
``core_clk`` port registers  51.2 ps (SS)     51.4 ps (SS), 35.6 ps (FF)
SLVT share                   11.0%            8.2%
============================ ================ ================

The sign-off call (excerpt in ``r18_signoff.txt``)::

    PASS  slack        36 of 36 items passed, 100 s
    PASS  rtl          6 of 6 items passed, 435 s
    PASS  gatesim      24 of 24 items passed, 540 s
    PASS  drc          3 of 3 items passed, 729 s
    PASS  mutants      2 of 2 items passed, 775 s
    SIGNOFF PASS barometer_uge: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The record check was not applicable because ``--record`` wrote R18's
figures to ``signoff.csv``. Setup at SS is on a lane's product register
(``u_pair_xbar.lane_a[135]`` to ``gen_lane[2]...product_q[11]``), hold at FF
on the bank writer's data into bank 4's SRAM. The VSS drop is the larger,
at a ``core_clk`` leaf buffer. Every own check passed (``r18_checks.txt``):
floorplan (45.14% of the L at start), ports (every group within 10 um on
the global placement, the placed and the final database, the clock ports
being the known miss of ``signoff/pending``), xbar (at most 76.1% on M2),
depth (7 stages), vt-share, xcheck on the synthesized and the final
netlist, scan (8 of 8 chains, 6,882 flip-flops), clocks and eco, each beside
its bad input.

``make check-handoff NUM_CORES=2`` on R18's build passed beside the
sign-off checks: the LEF keeps the notch and every pin on its side, the SDC
of each mode and corner reads back with the project SDC's slacks, and the
views give every port group within 1.13 ps of the netlist at SS and 0.75 ps
at FF.

``signoff run signoff/barometer_uge.toml -j 12 -D flow=build/flow
--release --out build/signoff/release`` on R18's build (05:37 to 05:56
UTC), excerpt in ``r18_release.txt``::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS barometer_uge: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

What failed or went unchecked
-----------------------------

- R17's placed-database port-cell miss, above. R17 is not a release.
- R18 is not one clean ``make signoff``: its synthesis came from R17's
  folder by the stage hash, and its sign-off checks ran after ``make
  final``. A clean rebuild was not run in this series.
- The clock ports keep their first cells where the tree builder puts them
  (``core_clk`` 93.2 um, an SRAM clock chain 48.2 um, ``hclk`` 45.3 um).
- The bench's start trials never raise a request and then reset the core
  again, so the withdrawal after two sightings of the reset is exercised
  only by the other runs (coverage finds no line or branch of the register
  file unreached), and no mutant of the sign-off draw fell in it.
- The DRC deck ran on 114 of the die's 570 windows.
