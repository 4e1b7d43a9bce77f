R09: global route with the closure changes
==========================================

A build to global route in the development folder (synthesis and global
placement by ``make global-place``, then the flow's placement, clock tree and
global-route steps called directly at 10 threads) judged the changes made for
R07's misses before any detailed route:

- the element select copies in each lane and the per-bank request registers
  (RTL, DR8 and DR19),
- the ``scan_en`` tree after scan stitching (DR21),
- clock tree B of R08 with the SRAM chains (DR20),
- hold repaired to 20 ps, slew and capacitance with 15% and 10% margins.

It ran before three later changes: the bank registers on their SRAM's chain,
the delay stages for early leaves, and a hold margin of 15 ps with a setup
margin of 10 ps (see below).

Synthesis gave 55,010 cells and the depth script 7 stages, with 64 address
flip-flops in the eight banks. The scan-enable tree came out as::

    scan_enable_tree: 6886 loads under 340 buffers in 4 levels, 4 on the port buffer

Setup after placement repair moved from the lanes to the pass sequencer::

    0* | ... | -63.425 | ... | 18 | u_pass_seq.state_q\[0\]$_SDFFE_PN0P_/D
    final | ... |  2.337 | ... |  0 | gen_lane\[3\].u_corr_lane.product_q\[25\]$_DFF_P_/D

====================== =============== =============== ===========================
Figure                 R07             R09             Source
====================== =============== =============== ===========================
setup after repair     -6.6 ps         +0.07 ps        global-route step's repair
hold after repair      +10.0 ps        +15.3 ps        global-route step's repair
hold buffers at CTS    2,728           5,630           clock tree step
hold buffers at GRT    369             9               global-route step
overflow               0               0               global-route report
routing usage          15.95%          16.08%          global-route report
cells, taps included   n/a             68,966          ``5_1_grt.odb``
cell area              n/a             8,680.0 um2     ``5_1_grt.odb``
====================== =============== =============== ===========================

The clock tree of this build, read with ``scripts/report_clocks.tcl`` at SS
on placement parasitics (``4_1_cts.odb``), spread its port registers over 81 ps
(305.2 to 386.4 ps, mean 351.0 ps). Two new kinds of port register set both
ends. The bank address registers sit beside their SRAMs' pins at the top of
the upper arm, far from any tree leaf (``clkbuf_leaf_54`` hangs 59 ps of wire
off a level-4 net)::

    core_clk   latest      386.4  gen_bank[2].u_sram_bank.addr_q[3]$_DFF_P_/CLK (core_rst_n)

and one element-select copy hangs on a level-1 net of lane 0's gated tree,
one buffer level short::

    core_clk   earliest    305.2  gen_lane[0].u_corr_lane.element_high_q[0]$_DFF_P_/CLK (core_rst_n)

The tree script now clocks each bank's request registers within 40 um of the
SRAM clock pin from their SRAM's chain, on a last stage of their own, and puts
one to three BUFx4 stages between a leaf and its registers where that leaf's
port registers arrive over 20 ps ahead of the port-register mean. The 5,630
hold buffers at 20 ps were twice R08's count at 10 ps, and R07's extracted
hold loss outside the SRAM inputs stayed under 10 ps, so the margin is 15 ps.
Setup is repaired to 10 ps ahead of routing, for R07's 7 ps loss from global
route to sign-off.

Not run here: detailed route and sign-off.
