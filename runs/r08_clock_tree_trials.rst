R08: clock tree trials on the R07 placement
===========================================

R07's sign-off run failed the port-register clock check: ``core_clk`` port
registers lay up to 44.7 ps from their mean at SS against 41.7 ps, and the
SRAM clock pins arrived 40 to 70 ps after the register mean, which cost the
3.0 ps hold miss on the SRAM write-data pins at FF. Its tree was built from
BUFx12 alone with leaf clusters up to 50 um across, and each SRAM clock pin
hung on a copy of a leaf buffer placed halfway to the pin. Those copies sat
on four level-4 nets of the register tree (four of them on one net), whose
long input wires slowed every register below them::

    core_clk   latest      354.4  u_pass_seq.pair_i_q[1]$_SDFFE_PP0P_/CLK (core_rst_n)
    Worst slew in the clock tree, ps
    core_clk      145.9  sram_clock_buffer_7/A

Three trees were built on R07's ``3_place.odb`` (the RTL before the lane
select copies), each with the ORFS clock tree step at 4 threads and the
project's hooks, and read with ``scripts/report_clocks.tcl`` at SS in
``func`` on placement parasitics. R07's own ``4_1_cts.odb`` was read the same
way. The figures are those of the trees after the step's setup and hold
repair.

Each SRAM clock pin now gets a BUFx12 chain, one buffer every 30 um, from the
tree net whose arrival brings the pin 10 ps ahead of the register mean
(``flow/scripts/post_cts.tcl``). The pins sit at the far ends of the macros,
so the chains start near the root. A first trial with 50 um segments gave
75 to 96 ps of slew at the SRAM pins (placement estimate, SS), and 30 um
segments gave 56 to 62 ps.

========================= ========== ========= ========= ========== ===========
Tree                      Port regs  Port regs SRAM pins hclk port  Hold
                          mean (ps)  spread    vs mean   spread     buffers
========================= ========== ========= ========= ========== ===========
R07 (BUFx12, 50 um        357.6      50.7      +41 to    23.4       2,728
clusters, halfway copies)                      +72
A: R07 settings, SRAM     360.3      39.2      -31 to    23.4       2,487
chains                                         +14
B: balanced levels, 20    339.8      31.9      -22 to    13.0       3,176
sinks within 30 um,                            +29
BUFx16f root, chains
C: B with BUFx8 leaves    n/a        n/a       n/a       n/a        stopped
========================= ========== ========= ========= ========== ===========

In C the register mean fell another 10 ps, and five of the eight SRAM chains
could no longer reach their target even from the root net, so it was stopped
in hold repair. Setup after the step's repair was met in A (+0.04 ps) and B
(+0.11 ps). B was taken: its port registers lie within +14 and -18 ps of
their mean, against the 41.7 ps of the check, and its insertion delay is 20
ps shorter than A's. It costs 689 more hold buffers than A (about 0.3% of the
cell area). The tree builder chose BUFx16f for every level of B. In B's
chains the last SRAM (bank 7) stayed 34 ps after its target, since no net
nearer its pin arrives early enough.

Not done here: extraction. R07's port-register spread grew from 50.7 ps
after the tree to 67.0 ps at sign-off, so B's figures are judged again on the
routed run.
