Barometer-UGE design review
===========================

The plan was reviewed by reading, against the requirements, before the RTL
was written. The reviewers worked concrete cases through the plan and
reported only faults that they could show. A second reading added DR16 to
DR18, the sign-off run of the routed R07 design added DR19 to DR22, and the hand-off check of R11's views DR23. DR24 onwards came from the
review of the ERROR response of release 1.3 in the interface note and of its
functional ECO in the plan. This table keeps each finding, the fix now in the design, and the test
or run that covers it. Bench runs are named by their plusargs (for example
``test=resets``), and the checks inside a run print ``CHECK`` lines that carry
the finding's ID. The tests of DR24 to DR27 name the functional ECO of release 1.3,
which runs at commit 6cd3f67. Release 1.4 synthesizes the same logic from
``rtl/``, where sign-off's ``equiv``, ``rtl`` and ``gatesim`` and the
``test=settings`` run cover it.

===== ======== ============================================== ============================================== ============================================
ID    Severity Failing case                                   Fix                                            Covered by
===== ======== ============================================== ============================================== ============================================
DR1   serious  A short report leaves tones N to 255           A report writes zeros to tones N to 255. After bench ``test=reports`` (case short_reports,
               unwritten or stale, and every pass sums all    ``core_rst_n`` the banks are cleared in 256    also a short report after a full one), and
               256 tones.                                     cycles while ``fb_tready`` is low.             ``test=resets`` (start as first access after
                                                                                                             core reset). Four-state reset simulation.
DR2   serious  A start that finds a report open waits for it, ``sweep_cycles`` is measured with the port     bench ``test=workload`` prints the figure;
               so a figure measured from the start write      idle. The wait for an open report is stated    ``test=ordering``: start one cycle after a
               reads high and a stalled report is unbounded.  apart in the interface note.                   first beat, and a 1,000-cycle pause mid-report.
DR3   serious  With no station enabled the former sends       A sweep that forms no group sends one zero     bench ``test=groups`` (cases no_groups and
               nothing, the sweep never ends and every later  mask with ``grp_last``.                        zero_priority, each followed by a second start).
               start is refused.
DR4   serious  A reset synchronizer on ``hresetn`` drops a    Each reset is a synchronous input of its own   bench ``test=resets``: an access in the first
               write in the first address phase after reset.  domain, used directly.                         cycle after each reset.
DR5   serious  A reset does not reach registers behind a      Every functional clock gate is enabled while   bench ``test=resets`` (core reset mid-report,
               clock gate that the reset closes.              its domain's reset is asserted.                then a short report for another station).
                                                                                                             Four-state reset simulation.
DR6   serious  Back-to-back one-tone reports for the two      Zero fill spaces the reports, and the writer   bench ``test=reports`` (case one_tone) and the
               stations of one bank lose the first update.    never lets a read overtake a pending write to  interlock assertion in ``bank_writer``.
                                                              the same word.
DR7   serious  Sine entries 125 to 127 round to 1024, and     Table entries are capped at 1023 and outputs   unit bench ``tests/run_units.sh`` over every
               psi41 codes near 127 wrap to -128.             saturate to +/-127 after the last rounding.    psi and phi code; bench ``test=codes``
                                                                                                             (case extremes).
DR8   serious  The element select and eight 8x8 multiplies    The SRAM outputs go straight to the operand    placed timing at SS (runs/), depth script.
               in one stage are the longest lane logic.       register, and the multiply has two stages.     Routed run R07 missed setup by 13.8 ps on
                                                              Each lane keeps eight copies of the element    this path, R10 by 5.1 ps on one endpoint,
                                                              select, one per operand byte, kept through     which the timing ECO of R11 swapped to SLVT
                                                              synthesis.                                     (25 cells): +8.7 ps, sign-off slack of R11.
DR9   minor    Passes run back to back, so a normalizer       A result register in each lane, loaded on the  bench ``test=codes`` (case distinct: 60 of the
               working between passes has no time.            last accumulate.                               120 bits set, read back from ORTH0 to ORTH3).
DR10  minor    Depth counted in cycles per product reads one  Depth is counted in register stages, and both  depth script on the netlist, seen to fail on
               more than in register stages.                  latencies are stated in the plan.              a netlist with an extra stage.
DR11  minor    More banks in the upper arm cannot fit.        The condition is H/2 of at least 86 um.        CI floorplan check (margin, macros inside the
                                                                                                             L).
DR12  minor    The cell budget left out lane flip-flops and   Lane step re-estimated; hold buffers counted   cell counts at synthesis and after the clock
               about 5,500 hold buffers.                      in the placed cells and the channels.          tree in runs/.
DR13  minor    With ``scan_en`` held at 1 in the flow's SDC,  The flow's repair SDC leaves ``scan_en`` and   sign-off hold in ``shift`` at FF.
               shift paths get no hold repair.                ``test_mode`` free.
DR14  minor    Settings could cross apart from the start.     The whole image crosses with the start and is  bench ``test=settings``: settings back to back
                                                              sampled once; a settings write during the      with the start, each reset alone between
                                                              handshake waits.                               settings and start.
DR15  minor    Any path from a 420 ps input to a 420 ps       Every output from a register, no port-to-port  sign-off port timing in ``func``; CI early run.
               output fails.                                  logic.
DR16  serious  ``hresetn`` alone clears the settings while    The start copies the settings into a holding   bench ``test=handshake``: ``hresetn`` asserted
               ``core_clk`` samples them, so a sweep can run  image that ``hresetn`` does not clear and that in each cycle of a start handshake, then masks
               with a mixed image.                            changes only while no handshake is in          against the model.
                                                              progress. ``hresetn`` lasts at least 4 hclk.
DR17  serious  A settings write behind a start holds the bus  The core acknowledges once it has captured     bench ``test=settings``: start and settings
               while ``core_rst_n`` is held, or while a       the image, before any wait. While the core     write with ``core_rst_n`` held low; write
               stalled report delays the sweep.               reset is seen, the request is withdrawn and    completes and START_CANCELLED is set.
                                                              START_CANCELLED set.
DR18  serious  After ``core_rst_n`` alone, the rest of a cut  ``fb_tuser[12]`` marks a report's first beat.  bench ``test=resets``: core reset in the middle
               report is taken as a new report.               Beats without it outside a report are          of a report with the MAC holding its next
                                                              dropped and counted.                           beat, then a fresh report.
DR19  minor    Flat synthesis merges the eight banks' equal   ``keep`` on each bank's request registers.     depth script on the netlist; synthesized
               address registers into one set, far from most                                                 netlist of R10 (64 address flip-flops).
               macros, and the depth script then measures a
               structure that the plan does not have.
DR20  serious  The SRAM clock pins, hung on copies of leaf    Each SRAM clock pin gets a buffer chain from   make check-clocks and sign-off clocks and
               buffers placed halfway to the pins, arrive 40  the tree net that brings it 10 ps ahead of     slack of R10; tree trials R08.
               to 70 ps after the register mean (R07), so     the register mean, and the tree is built to
               write-data hold fails at FF and the long       the plan's skew targets.
               wires slow the registers beside them.
DR21  minor    The repair step builds ``scan_en`` into a      ``scan_en`` is built as a tree of its own      sign-off electrical of R10.
               chain of large buffers along the south edge,   after scan stitching, at most 32 loads a
               and 127 scan-enable pins see over 320 ps at    buffer, before repair.
               FF (R07).
DR22  serious  The power grid's M5-to-M8 via stacks leave     The grid's connections keep every pad within   sign-off drc and ir of R10.
               M6 and M7 pads as tall as the 1.6 um M8        its layer's width rules.
               straps, which break M6's maximum width and
               the V7 enclosure rule (R07).
DR23  serious  The placer pulls each port buffer towards its  Every cell on a port net goes back to its pin  ``make check-ports`` (placed and final
               loads: ``grp_ready``'s and ``grp_last``'s sat  after global placement and after the clock-    databases) and the port-cell check in CI,
               131 and 138 um from their pins (R10, R11), so  tree stage's repair, within 10 um; the clock   each failing on a buffer moved 120 um from
               the hand-off views lump that wire into the     ports keep the tree builder's root (a buffer   its pin; ``make check-handoff`` of R13
               pin's capacitance and miss flat timing by      at the pin added 91 ps of insertion delay in   (every port group within 1.3 ps).
               13.9 ps at SS and 6.1 ps at FF.                R13a).
DR24  serious  The plan takes ``hreadyout_q`` as stored       The plan and the ECO take ``hreadyout_q`` as   ``make eco-function`` (the polarity of
               inverted, ORs ``refuse`` into its D input and  stored true. Its new D input is the old one    ``hreadyout_q`` read from the 1.2 database
               reads the register from its QN. The 1.2        ANDed with the inverse of ``refuse``, and the  before any cell is added), sign-off
               netlist stores it true (D is the next state),  ECO stops unless the port is the inverse of    ``equiv`` of the ``eco`` variant, and its
               and its QN drives ``hreadyout`` through an     the register's QN through buffers and one      ``gatesim`` with ``test=settings`` (a read
               INVx1 and the port's BUFx2. Built as planned,  inverter.                                      of 0x80, then a read of 0x08).
               a read of 0x80 gets ``hresp`` high with
               ``hreadyout`` high, a one-cycle ERROR, and
               ``hresp`` then stays high, so every later
               transfer ends in ERROR until a waiting write
               or ``hresetn``.
DR25  minor    The NAND2 in front of ``hresp_q`` reads the    The register's QN feeds a BUFx2 at the         ``make check-ports`` on the final database
               register from its QN, which is the ``hresp``   ``hresp`` pin, which is the only cell on the   of the ``eco`` variant, and ``make check-
               port net, so the NAND2 is a cell on a port     port net. The ECO stops if that buffer lies    handoff`` at ``hresp``.
               net. The plan holds only ``hresp_q`` within 10 more than 10 um from the pin.
               um of the pin. A NAND2 placed beside the loads
               of the ``hresetn`` net fails the port-cell
               rule, and the hand-off view of ``hresp`` lumps
               that wire into the pin, as in DR23.
DR26  minor    ``hresp_q`` is on no scan chain, but the       ``hresp_q`` is a scan flip-flop on the         ``make check-scan`` on the final netlist of
               interface note still says that every flip-flop ``hclk`` chain right after ``hreadyout_q``, so the ``eco`` variant, with the chain report
               is a scan flip-flop and that the reset level   every flip-flop stays on a chain. The ECO      of 1.3.
               does not matter during shift. It does for      writes the chain report of 1.3.
               ``hresp_q``, which holds 0 at capture when
               ``hresetn`` is low in the last shift cycle,
               and 1 when ``hresetn``, ``hsel``,
               ``htrans[1]`` and ``hready`` are high there
               with ``haddr`` at 0x80. The faults of its
               NAND2 and two NOR2 reach only the ``hresp``
               port.
DR27  minor    The plan's 28 changed nets count the new D net The plan counts 28 changed nets for the logic  ``make eco-function``, its count of changed
               of ``hreadyout_q`` twice, once among the 12    as built (13 cells with the port buffer and    nets against the plan's.
               new gate outputs and again beside the old D    the scan links), and the ECO prints its own
               net. The planned logic changes 27 nets.        count.
===== ======== ============================================== ============================================== ============================================
