R19 and R20: the layout of release 1.5
======================================

Release 1.5 mends STATUS.FILL in a core reset and is a new layout from
``rtl/``. Both runs are ``make signoff NUM_CORES=10 SIGNOFF_ARGS=--record``
from an empty flow folder, in the checkout with ``build/`` linked to a
folder under /var/cache.

The FILL fault
--------------

In release 1.4 STATUS reads 0x006 (CORE_RESET and FILL) through the whole of
a ``core_rst_n`` reset, where the interface note has it read 0x004. The bank
writer holds ``fill_busy_q`` at 1 while ``core_rst_n`` is low, so that the
zero fill starts at the release, and since 1.4 the status snapshot keeps
capturing through the core reset. Commit b0f4d75 takes FILL into the
snapshot as ``status_fill & core_rst_n``. The other snapshot fields come
from registers that ``core_rst_n`` clears, so they need no mask.

The bench's ``test=resets`` run polls STATUS at every ``hclk`` edge through
15 core resets of 20 to 200 ``core_clk`` cycles, from idle, from a running
sweep and from inside the bank clear of an earlier reset (7c7500d). Built
as ``make error-mutants`` builds the bench (Verilator, seed 1), the run on
the RTL of release 1.4 (928d7dc) ends ``BENCH FAIL 23 failures``, among
them::

    BENCH FAIL CHECK FILL 75-cycle core_rst_n from idle: FILL read 1 in 19 of 28 reads up to the release, first STATUS 0x006 at hclk edge 7 after the assertion at 27534000

and on b0f4d75 it ends ``BENCH PASS``. On ``rtl/`` at 6cd3f67, the RTL of
release 1.2, the FILL trials pass (``CHECK FILL ... ok``), and the run
fails only on the two register-file faults that 1.4 mended.

R19: the four-state reset check failed
--------------------------------------

R19 ran at b0f4d75 (07:31 to 08:57 UTC). The sign-off call gave
``SIGNOFF PASS barometer_uge: 28 passed``, but ``make check-xcheck`` and
``make check-xcheck-final`` failed on both netlists::

    XCHECK FAIL cycle 17718 after reset: fb_tready=1 grp_valid=1 grp_last=x hreadyout=1 hresp=0
    XCHECK FAIL cycle 17718 after reset: grp_mask=xxxxxxxxxxxxxxx1 while grp_valid

A snapshot of the synthesized netlist's simulation before the first mask
traced the unknown mask back to 42 ORTH bits, from them to the compare's
work register ``orth_work_q``, which never took a known value, and behind
it to ``u_orth_norm.square_q[1]``, the one flip-flop of the compare's
arithmetic that never took a known value after power-up. The square register
has no reset, because step 4 of every compare loads it with the product
before step 5 adds to it and the compare reads it. Synthesis of b0f4d75
merged that load into the step-5 adder: the D input of ``square_q[1]`` is
an AO21 of OR, AND and OAI terms that each read the register's own output,
so a four-state simulation keeps it unknown even in the step that loads the
product. The gates clear it, and the sign-off call's equivalence check
passed. R18's synthesis of the same logic passed the check, and the
accumulators of the lanes had already shown the same kind of merge.

Commit 3145c9d gives the square register the power-up treatment of the
accumulators: its D inputs are held at zero while ``core_rst_n`` is low,
and as it is clocked by ``core_clk`` without a gate it takes that value.
With it, both of R19's netlists pass (``XCHECK PASS 4 masks, first after
17718 cycles``, 248 flip-flops held), and the bad case, synthesized again
with the flow's steps, still fails on the netlist whose ``grp_valid``
register lost its reset. The check therefore no longer shows, in the gates,
that the square register is written before it is read. The RTL bench runs
with random initial values, which show a read before the load only where it
changes a result.

R20
---

R20 ran at 3145c9d (09:04 to 10:34 UTC). Its layout equals R19's: the
placed, clock-tree, global-route and routed databases, the final DEF and
the final netlist are equal byte for byte, and the GDS and SPEF differ only
in their date stamps. The global route had no overflow, and the detailed
route ended with 0 violations. The timing ECO found setup at SS at +7.2 ps
and hold at FF at +6.1 ps after routing and swapped no data cell.

============================ ================= =================
Figure                       R18 (release 1.4) R20 (release 1.5)
============================ ================= =================
setup at SS                  +5.2 ps           +7.2 ps
hold at FF, TT, SS           +9.0, +15.0,      +6.1, +16.1,
                             +17.6 ps          +15.9 ps
power at TT, workload        83.6 mW           84.3 mW
static IR drop (VDD, VSS)    0.79%, 1.13%      0.76%, 0.74%
cells (placed, no macros)    60,824            62,633
standard-cell area           8,350.1 um2       8,492.2 um2
wire length                  480,745 um        496,130 um
synthesized cells (size)     54,743            54,973
port cells, placed / final   8.3 / 7.2 um      7.9 / 6.5 um
``core_clk`` port registers  51.4 ps (SS),     50.8 ps (SS),
                             35.6 ps (FF)      35.4 ps (FF)
SLVT share                   8.2%              7.8%
============================ ================= =================

The one-gate change gave a netlist of 230 more cells, and the placement
and repair that followed differ throughout, so the figures move by more
than the mend itself.

The sign-off call (whole log in ``r20_signoff.txt``)::

    PASS  slack        36 of 36 items passed, 111 s
    PASS  rtl          6 of 6 items passed, 379 s
    PASS  gatesim      24 of 24 items passed, 608 s
    PASS  drc          3 of 3 items passed, 829 s
    PASS  mutants      2 of 2 items passed, 865 s
    SIGNOFF PASS barometer_uge: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and ``make signoff`` exited 0. The record check was not applicable because
``--record`` wrote R20's figures to ``signoff.csv``; they equal R19's. Setup
at SS is on a lane's product register (``gen_lane[2]...element_high_q[1]``
to ``product_q[95]``), hold at FF on bank 7's address register into its
SRAM. The larger static drop is on VDD, at an SRAM clock buffer. Every own
check passed (``r20_checks.txt``): floorplan (45.17% of the L at start),
ports (every group within 10 um on the global placement, the placed and the
final database, the clock ports being the known miss of
``signoff/pending``), xbar (at most 77.5% on M2), depth (7 stages),
vt-share (7.8% SLVT), xcheck on the synthesized and the final netlist with
248 flip-flops held in reset, scan (8 of 8 chains, 6,882 flip-flops),
clocks and eco, each beside its bad input.

``make check-handoff NUM_CORES=2`` on R20's build (10:23 to 10:33 UTC,
beside the end of the sign-off call) passed: the LEF keeps the notch and
every pin on its side, the SDC of each mode and corner reads back with the
project SDC's slacks, and the views give every port group within 2.19 ps of
the netlist at SS (the hold arc of ``core_rst_n``) and 1.08 ps at FF.

R20's figures went into ``signoff.csv`` at fe4eb25, and ``signoff run
signoff/barometer_uge.toml -j 8 -D flow=build/flow --release --out
build/signoff/release`` on R20's build (10:35 to 10:52 UTC), excerpt in
``r20_release.txt``::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS barometer_uge: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

What failed or went unchecked
-----------------------------

- R19's own four-state reset checks, above. R19 is not a release.
- The clock ports keep their first cells where the tree builder puts them
  (``core_clk`` 105.5 um, an SRAM clock chain 48.1 um, ``hclk`` 38.1 um).
- The FILL trials do not judge CORE_RESET or the exact STATUS in resets of
  under about 48 ``core_clk`` cycles, nor FILL in such a reset begun inside
  a bank clear, and they take the end of the clear from its 256-cycle
  bound rather than from ``fb_tready``.
- ``test=resets`` fails on 7 of seeds 1 to 56 with ``bench: sweep did not
  end early in hresetn``, a precondition of the case that asserts
  ``hresetn`` during a sweep. On the failing seeds that were looked at, the
  random settings gave ten masks or more and the sweep ran past the case's
  reads. The sign-off bench runs seed 1, which passes.
- The ``grp_`` margins inside the block were not read on R20.
- The DRC deck ran on 114 of the die's 570 windows.
