R01: first synthesis and the lane count
=======================================

The whole RTL was synthesized at ``LANES = 4`` in two ways. A hierarchical
Yosys run (``read_slang --keep-hierarchy``, ``synth``, ``dfflibmap`` and
``abc`` with the RVT TT Liberty, an area-oriented mapping) gave the share of
each unit. The flow's own synthesis (flat, ``-noabc`` with the speed script,
LVT, RVT and SLVT allowed, at the slow corner) gave the count that the
floorplan uses. Both ran on the RTL of commit 9465798.

========================= ======== ================= ===========
Unit                      Copies   Cells (all copies) Area (um2)
========================= ======== ================= ===========
corr_lane                 4        18,852             1,943.8
pair_xbar                 1        7,156              1,118.8
orth_norm                 1        6,993              835.8
givens_decomp             1        4,647              567.6
ahb_regs                  1        3,348              602.1
fb_unpack                 1        2,325              343.4
bank_writer               1        1,828              217.8
pass_seq                  1        690                122.7
group_former              1        638                76.4
sram_bank (without macro) 8        184                37.0
sync_2ff, clk_gate        15       34                 7.2
total, hierarchical                46,695
total, flow synthesis              54,102             7,094 (standard cells)
========================= ======== ================= ===========

A lane costs about 4,700 cells in the area mapping and its share of the
crossbar another 1,400, so one lane step moves the count by about 6,000.
At three lanes the flow count would be near 48,000, at five near 60,000.

Choice. ``LANES`` stays at 4. Three lanes would come nearer the 50,000-cell
estimate, but a sweep would then take 46 passes, 23,680 cycles against the
throughput target of 17,536, and that target is not relaxed. The planned size
in the plan is corrected to 54,000 cells at four lanes instead. The design
was neither padded nor cut.

Not done here: per-unit counts with the flow's timing-driven mapping, which
flattens the design.
