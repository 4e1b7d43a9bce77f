Barometer-UGE implementation plan
=================================

Barometer-UGE is the MU-MIMO user-grouping engine of a tri-band Wi-Fi 7
access point. It stores one steering vector per station and tone for 16
stations and 256 tones, correlates every pair of stations over all tones,
and sends groups of at most four mutually orthogonal stations to the
transmit beamformer as 16-bit station masks. The SoC carries three copies,
one per radio. The block is hardened flat in ASAP7 at 1.2 GHz with eight
256x128 SRAMs (``fakeram_256x128``) in an L-shaped outline.

The ports, registers, number formats and ordering rules are in the
interface note (Barometer-UGE interface). This plan gives the structure, the
clocking, the floorplan and the budgets behind them.

Units
-----

============== ===========================================================================
Unit           Function
============== ===========================================================================
fb_unpack      AXI4-Stream sink, unpacks four 48-bit tone records from three beats,
               applies the malformed-report rules and zero-fills tones N to 255
givens_decomp  rebuilds each tone's vector from the quarter-wave sine table, ten rounded
               products, one tone every two cycles
bank_writer    read-modify-write of one station's half word, bank clear after core reset
sram_bank      eight copies: one ``fakeram_256x128`` with its bank address register
pass_seq       sweep control (start, ordering against reports) and pass sequencer
pair_xbar      1,024-bit operand register and the per-lane 16:1 selects
corr_lane      LANES copies: eight 8x8 signed products a cycle, exact 27-bit complex
               accumulator, result register with the two 16-bit windows
orth_norm      norms and the 120 orthogonality bits, one result at a time
group_former   greedy grouping in priority order, ``grp_`` valid/ready link
ahb_regs       AHB-Lite register file on ``hclk``, start and status handshakes
clk_gate       ICG wrapper with its test enable on ``scan_en``
sync_2ff       two-flop synchronizer
============== ===========================================================================

Data flow
---------

A report enters on the west edge, is unpacked and decompressed, and each
tone is merged into its station's half of the bank word. The old word comes
back on the sweep's own read path into the center, where the merge is made,
and one shared 128-bit write bus serves all banks. A read of a word never
overtakes a pending write to it.

A sweep reads one tone from all eight banks every other cycle into the
operand register. Each lane takes its two 64-bit vectors for the pass through
a 16:1 select, multiplies two elements a cycle, and accumulates over the 256
tones of the pass (512 cycles). Self pairs come first and give the norms,
then the 120 cross pairs in row order. With L lanes a sweep has ceil(136/L)
passes, 34 at four lanes (17,408 cycles). Each lane copies its two 16-bit
windows into a result register on the pass's last accumulate, and the
normalizer works through the result registers during the next pass. The
former then walks the priority list.

Pipeline
--------

Depth is counted in register stages from the bank address register to the
lane accumulator, at most 7 by the specification's target.

===== ======================== ============================================================
Stage Register                 Logic before it, and its budget at SS (808 ps after setup
                               uncertainty)
===== ======================== ============================================================
0     bank address register    sequencer to bank channel, about 200 um of wire
1     SRAM address latch       50 ps setup
2     operand register         218 ps read access (240 ps with the 10% derate) and up to
                               250 um of buffered wire from the banks to the center
3     lane input register      16:1 one-hot select and the center's wires
4     partial-product register element select and eight 8x8 signed partial products
5     product-sum register     final adds of the products and the two-element sums
6     accumulator              27-bit add with its clear mux, one cycle by design
===== ======================== ============================================================

Elements 0 and 1 of a tone reach the accumulator six register stages after
the bank address register, and elements 2 and 3 one cycle later from the same
lane input register (DR10). The multiply has two stages because it is the
longest logic of the lane (DR8). If placed timing shows that the SRAM outputs
cannot reach the center in one cycle, a bank read register is added in the
channel and the multiply returns to one stage; the depth then stays at 7.

Accumulator width. The largest magnitude of a real or imaginary sum is
256 tones x 4 elements x 2 products x 127 x 127 = 33,032,192, which is below
2^25, so 27 bits in two's complement hold it with a spare bit.

Normalizer width. The windows are 16-bit signed, so the squared magnitude is
below 2^31 and shifted by 16 below 2^47. T times two norm windows is below
2^16 x 2^15 x 2^15 = 2^46. A 48-bit unsigned compare is exact.

Throughput. ``sweep_cycles`` is the number of passes times 512 plus at most
128 cycles for the start handshake, the pipeline drain, the last
normalizations and the first group. The limit is 17,536 cycles at four lanes.

Sizing
------

``LANES`` in ``uge_pkg`` sets the size, planned at 4 and accepted from 3 to
5. A lane with its crossbar outputs was estimated at about 4,700 cells. The
count per unit at the first synthesis, and the choice of ``LANES`` that
follows from it, are given in `Cell count and lane choice`_.

Cell count and lane choice
~~~~~~~~~~~~~~~~~~~~~~~~~~

The flow's synthesis gives 54,102 cells at four lanes, with 7,094 um2 of
standard cells (run R01). The lanes take about 40% of the cells, the crossbar
15%, the normalizer 15% and the decompressor 10%. One lane step moves the
count by about 6,000 cells. Three lanes would come nearer the original
estimate of 50,000 cells, but would need 46 passes (23,680 cycles) against the
throughput target of 17,536, so ``LANES`` stays at 4 and the planned size is
corrected to about 54,000 cells. The clock tree and the hold buffers on the
SRAM inputs come on top of that count.

Clocks and resets
-----------------

============ ========= ============ ==================================================
Clock        Period    Uncertainty  Domain
============ ========= ============ ==================================================
``core_clk`` 833 ps    25 ps setup, everything but the register file
                       8 ps hold
``hclk``     2,500 ps  75 ps setup, AHB-Lite register file, the hclk halves of the
                       8 ps hold    handshakes
============ ========= ============ ==================================================

``core_clk`` is fifteen times the radio's 80 MHz reference. The clocks are
asynchronous. Two crossings join them: the start request with its settings
image (a four-phase handshake, the image held stable in holding registers)
and the free-running status handshake that copies the core's status,
counters and results to the register file. Each request and acknowledge
passes a ``sync_2ff``, and the data words are qualified by them. Every
crossing keeps a maximum delay in the constraints.

Each reset is synchronous to its own clock and used directly, so that a
transfer in the first cycle after reset is taken (DR4). Every functional clock
gate is enabled while its domain's reset is asserted (DR5). Clock gates sit on
the operand register (loads every other cycle), on the lanes (sweep only) and
on the decompressor (reports only).

The port budgets are measured from each clock's mean arrival at its
registers, so a port register that is clocked early or late loses that
difference from its budget. We hold the spread of clock arrival among the
port registers (those reached from an input port, or reaching an output port,
through logic alone, the resets included) to 60 ps on ``core_clk`` and 100 ps
on ``hclk`` at both corners. A port register then sits no more than about
30 ps (``core_clk``) or 50 ps (``hclk``) from the mean, 4% and 2% of the
periods. ``scripts/report_clocks.tcl`` gives these
spreads with the insertion delay of each clock, and ``make check-clocks`` runs
it at each corner and mode on the final database.

Clock tree
~~~~~~~~~~

Both trees are built by the flow's tree builder after placement, with the
targets below. ``core_clk`` drives 6,081 sinks (register clock pins, nine
clock gates and the eight SRAM clock pins) and ``hclk`` 715.

================================ ============================================
Item                             Target or rule
================================ ============================================
skew at the port registers       at most 60 ps (``core_clk``) and 100 ps
                                 (``hclk``) at SS and FF, so that each lies
                                 within the 5% of the period (41.7 ps) that
                                 the port budgets allow
insertion delay                  at most 400 ps at SS; the integration note
                                 gives each clock's latency for the SoC
SRAM clock pins                  10 ps ahead of the mean register arrival,
                                 within 15 ps
clock-pin slew                   at most 60 ps at TT
buffers                          BUFx16f (LVT) at the root, in the trunk and at
                                 the leaves, chosen by the tree builder from
                                 BUFx4, BUFx8, BUFx12 and BUFx16f; BUFx12 in
                                 the SRAM chains
leaf clusters                    at most 20 sinks within 30 um
wire layers                      M4 to M7, with the tree builder's double
                                 spacing on the root nets
clock gates                      placed by the global placer beside the
                                 registers that they gate; gated and free
                                 branches are given the same number of buffer
                                 levels (``-balance_levels``)
================================ ============================================

The SRAM clock pins sit at the far ends of the macros, 50 to 150 um from the
nearest tree buffer and away from any register, so the tree builder cannot
serve them as sinks. They are taken off before the tree is built and each
gets a chain of BUFx12, one every 30 um, from the tree net whose arrival
brings the pin to its target (``flow/scripts/post_cts.tcl``). An SRAM clocked
late costs hold on the write-data pins, which come from one shared register
in the center, and setup on the read path into the center, so the SRAMs lead
slightly. A lead of 10 ps gives back more hold than the 5% derate takes from
the chains, which share only the root with the registers.

A few leaves hang at the end of a long branch net and reach their registers
late, which the tree builder does not balance (R10: ``clkbuf_leaf_65`` and
``clkbuf_leaf_64``, 25 to 30 ps of wire behind their driver, set the latest
port registers at 347 to 350 ps). After routing, the timing ECO swaps such
leaf buffers to SLVT, which has the same outline and pins, until the port
registers spread by at most 55 ps at SS (``ECO_PORT_SKEW``). One swap takes
about 7.5 ps off a leaf at SS, and no wire moves.

In mode ``shift`` both clocks run at 10 ns with ``scan_en`` and ``test_mode``
held at 1. The flow's own repair constraints leave both free, because OpenSTA
passes no edge through an ICG whose test enable is held at 1, and shift paths
would get no hold repair (DR13).

Port budgets
------------

============ ================ =========================================================
Ports        Budget           Remaining for the block at SS
============ ================ =========================================================
``fb_``      420 ps in, out   388 ps of 808, so the inputs go straight to registers and
                              ``fb_tready`` comes from a register (DR15)
``grp_``     300 ps in, out   508 ps, registers at both ends
AHB-Lite     1,100 ps on hclk 1,325 ps of 2,425
============ ================ =========================================================

Floorplan
---------

The outline is an L. Its bounding box is W x H with W = 1.6 H. The upper-right
notch, 0.45 W by 0.5 H, belongs to the transmit beamformer, so the L is
1 - 0.225 = 0.775 of the box. The core area of the L is

    A_L = (A_std + 8 x 1,404.5 um2) / 0.46

with A_std the synthesized standard-cell area after scan replacement and
1,404.5 um2 the area of one SRAM with its halo. With A_std = 6,500 um2 the L
is about 38,600 um2, the box about 282 x 176 um and the notch 127 x 88 um.
H/2 must stay above the 86 um that the east-arm macros need.

RTL freeze
~~~~~~~~~~

The RTL is frozen at the state synthesized for runs R04 to R07. From here an
RTL change needs a reason from a report, a review finding or a failing test,
and the outline below stays fixed (``A_STD`` in the flow settings).

=============================================== =====================
Figure                                          Value
=============================================== =====================
Synthesized cells (macros excluded)             55,025
Synthesized standard-cell area                  7,146.9 um2
A_std, after scan replacement                   7,641.7 um2
L core area at 46% (target)                     41,038.6 um2
L core area on the placement grid               41,799.1 um2
Core box W x H                                  293.760 x 183.600 um
Notch W x H                                     132.192 x 91.800 um
Die W x H                                       298.080 x 187.920 um
H/2                                             91.8 um
=============================================== =====================

The core box is rounded up to the row height and the placement grid, so the
L is 1.9% above the target and the start utilization is 45.2%.

Two RTL changes followed the freeze, each with its reason from the routed run
R07: eight copies of the element select in each lane (DR8) and one set of
request registers kept in each bank (DR19). The netlist then has 55,010 cells
and 7,655.8 um2 after scan replacement, 0.2% above ``A_STD``, and the outline
stays as frozen.

The regions follow the data flow (x from the west edge, y from the south
edge, first estimate):

- West strip of the lower part: ``fb_`` pins, ``fb_unpack``,
  ``givens_decomp``. The decompressed vectors run east to the merge.
- South strip: AHB-Lite pins, ``ahb_regs``, the crossing logic, the clock and
  reset pins.
- Center: operand register, merge, ``pair_xbar``, lanes, and ``orth_norm`` and
  ``group_former`` near the inner corner of the notch, where the ``grp_`` pins
  are. The global placer puts those two in the lower middle instead, beside
  the AHB register file whose settings they read (R10: the former's registers
  around x 119, y 17 um); see the group-mask boundary below.
- Upper arm: banks 0 to 3 standing, in two facing pairs with a 20 um channel
  each, flush with the north edge. Read data runs south down the channels.
- East arm, below the notch: banks 4 to 7 standing, in two facing pairs, flush
  with the south edge. Read data runs west.

The macros keep their pins on M4 on a vertical edge (R0 or MY, never rotated),
and each pin edge faces a channel. A standing macro is 84 um tall, so the east
arm holds one only while H/2 is at least 86 um (84 um and a 2 um row halo),
which needs A_std of at least about 5,640 um2 (DR11). Below that, no
arrangement of standing macros fits the L at 46%, and the item is listed as
open rather than the outline changed.

The crossbar is the routing-limited part: 1,024 operand bits arrive from
eight macros that cannot all sit near the center and fan into 512 lane-input
bits. Starting utilization is held at 46% for it, and the crossbar region's
global-route usage must stay under 85% on every signal layer.

Port cells and the group-mask boundary
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The flow puts a buffer on every signal port before global placement, and the
global placer then pulls each buffer towards its loads. R10 and R11 left the
buffers of ``grp_last``, ``grp_ready`` and ``grp_mask[15]`` 131 to 139 um
inside the block, ``test_mode``'s 84 um and ten feedback and AHB inputs 20 to
49 um. The wire between pin and buffer is then inside the block, where a
Liberty pin of the hand-off views can only lump it into one capacitance, and
the views missed flat timing by 13.9 ps on ``grp_ready`` and 6.1 ps on
``grp_last`` (R11, ``make check-handoff``).

The rule is therefore that every cell on a port net lies within 10 um of its
pin (Manhattan distance from the pin's centre to the cell's origin), for every
port group (``flow/scripts/port_cells.tcl``):

- After global placement, the cell of each single-cell port net that lies
  farther goes back to its pin, and detailed placement legalizes it beside the
  pin. The long wire is then on the buffer's far side, inside the arcs of the
  views.
- The clock-tree stage's timing repair can put a hold buffer between an input
  pin and its port buffer, so the rule runs again after it.
- The clock ports are the exception. The tree builder places each root
  buffer at its tree's centre, and R11's ``core_clk`` root was 91 um from its
  pin (``hclk``'s 35 um). A BUFx16f at each clock pin before the tree was
  built was tried (R13a): the tree builder then built a different tree, with
  the latest ``core_clk`` port register at 478.6 ps at SS at the clock-tree
  stage against R11's 387.8 ps, over the 400 ps insertion-delay target, so
  the change was taken back before routing. The check reports the clock
  ports' distances as a known miss. The hand-off check compares no clock
  port, so what that wire does to the views is not measured.
- ``scripts/check_port_cells.tcl`` measures the rule by port group. CI runs it
  on the global placement, and ``make check-ports`` on the placed database
  after repair and on the final one. Before the trees exist the two clock
  ports drive their registers directly and are listed, not measured. On
  R11's global placement it fails four groups (``grp_last`` 139.1 um), and on
  R11's final database five; on R13's global placement it passes.

The group-mask link keeps the placement that the global placer finds for the
group former. Its boundary paths at placement, SS, placement parasitics
(R13, the same figures as the trial R12):

- The outputs come from registers and have 260 ps or more of their 508 ps
  (``grp_last`` 247.6 ps from the clock edge, ``grp_valid`` 242.7 ps), so
  the long wire from the registers to the buffers at the pins costs the
  outputs nothing that matters.
- ``grp_ready`` is the tight one: it reaches the pass sequencer's state
  register through ``sweep_done`` (``grp_valid`` and ``grp_ready`` and
  ``grp_last`` end the sweep in the cycle that takes its last mask) and ten
  levels of logic. Of its 508 ps, the buffer at the pin and the 130 um of
  wire behind it (23.7 fF) take 39.5 ps, and the logic 439 ps, with 0.9 ps to
  spare at placement. Its end is in the pass sequencer, which stays by the
  bank channels for its own 200 um to the bank address registers (stage 0), so
  no place for the group former shortens this path: the wire would only move
  from before the former's logic to after it.

A placement region for the group former at the notch corner was tried with
the global placer's region support: the former's registers and their logic
cone (836 cells, 102.7 um2) in a 36 x 36 um region beside the inner corner.
The placer counted the whole die's fixed area (macros, tap cells and
blockages, 18,406.7 um2) against the region's 1,275 um2, set its target
density negative and diverged at its first iteration (GPL-0304), for an
inclusive region and for a suggested one alike. A region by the corner is
therefore not used.

So the long wire stays on the ``grp_ready`` input path and is not moved onto a
register-to-register path. It meets the 300 ps budget because the buffer at
the pin drives that wire (39.5 ps of the 508 ps at placement) and the logic
behind it takes the rest, ten levels at most. On R13's routed layout with its extraction ``grp_ready``
keeps +76.3 ps of setup at SS and +49.8 ps of hold, and the outputs +237.8 ps
of setup (R13 record); the timing ECO's data swaps were on three lane
paths. The
margin at placement, with ideal clocks, was only +0.9 ps. Should a later
layout lose it, the structural fix is in the RTL: a registered ready with a
two-entry skid buffer at the link, which leaves ``grp_ready`` one register and
a multiplexer and puts the long wire between registers.

Power grid
----------

M1 and M2 rails, M5 and M6 straps, a macro grid on M5 over each SRAM's M4
pins, and an M8/M9 mesh whose M9 straps are the block's pins. Signals route up
to M7, and M7 carries no power straps, so M5 and M8 are joined through
stacked vias (V5 to V7) with M6 and M7 landing pads at each crossing. Each
stack is held to eight rows of cuts, so that its M6 pad (600 nm) stays within
M6's 640 nm maximum width and the M7 pad encloses every V7 cut. To keep the
number of cuts, M8 runs at 5.4 um, half the M9 pitch, and each M6 strap lies
in a gap between two M8 straps, since no stack is made where an M6 strap runs
under an M8 strap. The static drop must stay within 3% of the supply on each
rail, with each SRAM taken as 4 mW at full read rate.

The platform gives M8 and M9 no resistance. The grid script sets them to
8.4e-3 and 8.9e-3 kOhm/um, the minimum-width entries of the Metal 8 and
Metal 9 RESOVER tables of the platform's Extraction Rules for OpenRCX, so
that the flow's own drop analysis runs. Sign-off sets its own values.

Scan
----

Full scan on eight chains, seven on ``core_clk`` and one on ``hclk``, so no
chain crosses a clock and no lockup latch is needed. Flip-flops are swapped to
SDFH cells by script after the floorplan, so the chains invert, and stitched
by location after global placement. No chain ends on a synchronizer's first
stage. In ``test_mode`` the SRAMs are disabled. Shift runs at 100 MHz.

``scan_en`` reaches all 6,788 scan flip-flops and the clock gates' test
enables. It is built as a buffer tree of its own right after stitching
(``flow/scripts/scan_enable_tree.tcl``): the loads are split by location into
groups of 16 to 32, each group is driven by a BUFx12 at the member nearest its
centre, and the group buffers are joined the same way, at most six a buffer,
up to the port buffer. That gives four levels and about 340 buffers, and
keeps every load within a few tens of microns of its driver, so the slew
stays inside the libraries' 320 ps limit at FF.

Functional ECO of release 1.3
-----------------------------

Release 1.3 adds the AHB-Lite ERROR response of the interface note to the
signed-off layout of release 1.2. The change is made as an ECO on the routed
database rather than by a new implementation, so that the layout of 1.2 keeps
every cell and wire it has, and only what the change needs is added.

This section describes release 1.3 as built at commit 6cd3f67, where its
patch, ECO script and sign-off configuration run. Release 1.4 carries the
ERROR response and the register-file mends in ``rtl/`` and is laid out anew
by the flow, so none of the steps below is part of its build.

Source and start
~~~~~~~~~~~~~~~~

``rtl/`` stays the RTL of release 1.2, so that the flow rebuilds its
database. The change to the RTL, the testbench, the model and its cases is one
patch in ``eco/``, which make applies to a copy under ``build/eco/source``.
The flow synthesizes that copy with its own synthesis steps into the netlist
that the ECO is proved against (flow variant ``eco``). The ECO starts from
``6_final.odb`` of the 1.2 build.

Logic
~~~~~

The register file gains one register. ``hresp_q`` is high in both ERROR
cycles, and ``hreadyout_q`` goes low for the first one. With ``a`` the word
address ``haddr[7:2]``, a taken transfer is refused when

  a[5] | (hwrite & (a[4] | a[3])) | (a[2] & (a[4] ^ a[3]) & (a[4] | a[1] | a[0]))

The first term is 0x80 and up, the second a write from 0x20 to 0x7C, and the
third the words 0x34 to 0x3C and 0x50 to 0x5C. With ``refuse`` that term
ANDed with ``hsel``, ``htrans[1]``, ``hready`` and ``hresetn``, the next
states are

  hreadyout_q <= old next state & !refuse
  hresp_q     <= refuse | (hresetn & hresp_q & !hreadyout_q)

Both registers keep their reset values (1 and 0). In the netlist of 1.2,
``hreadyout_q`` is an SDFH cell that stores the register's value, and its QN
reaches the port through an inverter and the port buffer, so its new D input
is the old one ANDed with the inverse of ``refuse``. ``hresp_q`` is an SDFH
cell that stores the inverse of the register, so its QN is ``hresp_q``. A
BUFx2 at the ``hresp`` pin drives the port, which keeps the register and the
gate that reads it off the port net.

================================= ===== ====================================================
New cell                          Count Function
================================= ===== ====================================================
OR2, AND2                         2     a write from 0x20 to 0x7C
XOR2, OR3, AND3                   3     the unmapped words below 0x80
OR3                               1     the refused address
AND4, NAND2                       2     the inverse of ``refuse``, with ``hresetn``
AND2                              1     the new D input of ``hreadyout_q``
NAND3, AND2                       2     the D input of ``hresp_q``
SDFH                              1     ``hresp_q``
BUFx2                             1     the port cell of ``hresp``
================================= ===== ====================================================

That is 13 cells. The tie cell that drives ``hresp`` in 1.2 is removed, and
nothing else is. The nets that change are the 11 new gate outputs and the QN
net of ``hresp_q``, ``hresp`` itself, the old D net of ``hreadyout_q`` (it
now feeds the AND2), its QN net, the scan enable net that ``hresp_q`` joins,
the ``hclk`` leaf net that clocks it and the eleven input nets that the decode
reads after their port buffers, 28 in all. The ECO's own targets are no base
cell moved, at most 20 cells added (13 and up to seven hold or slew buffers on
the new paths) and at most 40 nets rerouted, which leaves room for untouched
nets that the router must take again when one of their pins loses its access
point (DRT-1231).

Placement and routing
~~~~~~~~~~~~~~~~~~~~~

Every base cell is locked. Each new cell goes to the nearest free site beside
the pins it connects, where only filler cells stand. The fillers under the new
cells are removed and the rest of those put back as they were. The ``hresp`` port
buffer takes a site within 10 um of its pin, and ``hresp_q`` joins the leaf of
the ``hclk`` tree that clocks ``hreadyout_q``, so its skew to that register is
small. The changed nets lose their wires and are routed by incremental global
and detailed route. Every other net keeps its wires and its guides, so that
the router can move an untouched wire that stands in the way of a new one.
The tree's root nets carry the tree builder's non-default rules (the default
width, twice the default spacing). Read back from the routed 1.2 database, the
router judged those wires by that spacing against the supply rails and the
cells' own shapes, found 114 markers on M1 and M2 that the 1.2 route had
ended without, and re-laid 32 clock nets and some neighbours to clear them
(85 nets in all in R14). With the untouched nets' guides cleared it could
move neither those nor the neighbours of 6 shorts beside the new cells, and
stopped at 120 markers. For the route, the rules of those nets now take the
default spacing, and their own back after it. The router writes every net
back, and those nets' segments lose the reference to their rule on the way
(the DEF then marks them ``TAPER``), so each of their wires is copied before
the route. A net whose DEF entry after the route differs from the one before
only by ``TAPER`` gets its copy back; any other difference fails the ECO,
since such a wire would have been laid at the default spacing, and at the end
every such entry must equal the one before the route. The
route stops after 20 passes and fails on any violation left. Hold and slew
are checked on the global route at every corner and repaired, if needed, only
with new buffers on the new paths. The result is extracted at every corner
and written as its own final database, GDS and netlist in flow variant ``eco``.

Scan
~~~~

``hresp_q`` is a scan flip-flop on the ``hclk`` chain, right after
``hreadyout_q``, on the same scan enable net. It takes over the link to the
flip-flop that followed ``hreadyout_q``, so the chain grows from 715 to 716
flip-flops and the other chains stay as they are. The ECO writes the chain
report of 1.3 from that of 1.2 with this one change, and the scan shift check
runs on the ECO's netlist with it. Every new gate is observed through
``hreadyout_q`` or ``hresp_q``.

Sign-off
~~~~~~~~

``signoff/barometer_uge_eco.toml`` signs off release 1.3. It includes the
locked limits unchanged, reads the patched copy's ``design.json``, the
``eco`` variant's netlist (``files.synth``) and final database, and freezes
the placement, pins, pin order, outline and clock tree of the 1.2 database.
The frozen check's exceptions are the removed tie cell and ``hresp_q``, which
joins the ``hclk`` tree as a sink. The allowance for a constant ``hresp`` is
gone.
