Barometer-UGE interface
=======================

Barometer-UGE takes compressed beamforming reports from the MAC receive path,
stores one steering vector per station and tone, correlates every pair of the
16 stations over 256 tones, and sends groups of mutually orthogonal stations
to the transmit beamformer. This note gives what is seen at the ports and in
the registers, exactly enough to build a model or a testbench from it.

Ports
-----

========================= ===== ===== ======== =====================================================
Port                      Dir   Width Clock    Meaning
========================= ===== ===== ======== =====================================================
``core_clk``              in    1              compute clock, 833 ps
``core_rst_n``            in    1     core_clk synchronous reset of the core domain, active low
``hclk``                  in    1              fabric clock, 2.5 ns, asynchronous to ``core_clk``
``hresetn``               in    1     hclk     synchronous reset of the fabric domain, active low
``fb_tvalid``             in    1     core_clk AXI4-Stream valid
``fb_tready``             out   1     core_clk AXI4-Stream ready
``fb_tdata``              in    64    core_clk packed angle records
``fb_tuser``              in    13    core_clk [3:0] station, [11:4] tone count minus one, [12] first beat
``fb_tlast``              in    1     core_clk last beat of a report
``grp_valid``             out   1     core_clk group mask valid
``grp_ready``             in    1     core_clk beamformer ready
``grp_mask``              out   16    core_clk bit s set for station s
``grp_last``              out   1     core_clk last group of a sweep
``hsel``                  in    1     hclk     AHB-Lite slave select
``haddr``                 in    8     hclk     byte address
``htrans``                in    2     hclk     transfer type
``hwrite``                in    1     hclk     write
``hsize``                 in    3     hclk     transfer size
``hwdata``                in    32    hclk     write data
``hready``                in    1     hclk     bus ready
``hreadyout``             out   1     hclk     slave ready
``hrdata``                out   32    hclk     read data
``hresp``                 out   1     hclk     transfer response, OKAY (0) or ERROR (1)
``scan_in``               in    8              scan chain inputs
``scan_out``              out   8              scan chain outputs, defined only in shift mode
``scan_en``               in    1              scan shift enable, low in functional mode
``test_mode``             in    1              test mode, low in functional mode
========================= ===== ===== ======== =====================================================

Every output is driven by a register. No input reaches an output through
logic alone. The ``fb_`` and ``grp_`` ports are sampled on the rising edge of
``core_clk``, the AHB ports on the rising edge of ``hclk``.

Feedback reports
----------------

A report carries the angles of one station for tones 0 to N-1, where N is
``fb_tuser[11:4] + 1`` (1 to 256). Each tone is a 48-bit record:

============ ====== ===========================================
Bits         Field  Meaning
============ ====== ===========================================
[8:0]        phi11  phase of element 0, 9 bits
[17:9]       phi21  phase of element 1, 9 bits
[26:18]      phi31  phase of element 2, 9 bits
[33:27]      psi21  rotation between elements 0 and 1, 7 bits
[40:34]      psi31  rotation onto element 2, 7 bits
[47:41]      psi41  rotation onto element 3, 7 bits
============ ====== ===========================================

The records are packed LSB first into a stream of beats, four tones in three
beats: tone t starts at stream bit 48t, and beat i holds stream bits
64i+63 to 64i. A report has E = ceil(3N/4) beats. Bits beyond the last
record in the last beat are ignored.

The first beat of a report has ``fb_tuser[12]`` set and gives the station and
tone count. ``fb_tuser`` is ignored on the other beats, except bit 12. A
report writes tones 0 to N-1 of its station with the decompressed vectors, and
then tones N to 255 with zero vectors, so that a station's stored vectors
always come from one report.

Malformed reports are handled as follows, and each case is counted in a
status register.

- ``fb_tlast`` on beat k < E (short report): the floor(64k/48) tones whose
  48 bits were all received are written, and every later tone is written
  with zeros. Counted
  in ``SHORT_REPORTS``.
- No ``fb_tlast`` on beat E (long report): the report is complete at beat E.
  Following beats are accepted and dropped up to and including the one with
  ``fb_tlast``. Counted in ``LONG_REPORTS`` when beat E is taken.
- A beat with ``fb_tuser[12]`` set while a report is open closes the open
  report as a short report (counted in ``SHORT_REPORTS``) and then opens a new
  one. This covers a MAC that was reset in the middle of a report. A first
  beat held back by a taken start closes an open report at once as a short
  report, and is itself taken after the sweep's last bank read. A beat with
  ``fb_tuser[12]`` set among the dropped beats of a long report ends the
  drop and opens a new report, and the dropped beats are not orphans.
- A beat with ``fb_tuser[12]`` clear while no report is open is accepted and
  dropped. Counted in ``ORPHAN_BEATS``. After ``core_rst_n`` alone, the rest
  of a report that the MAC had started is dropped this way.

The report interface writes one tone every two ``core_clk`` cycles, and
``fb_tready`` falls as its input buffer fills. A report of any length occupies
the banks for 512 cycles plus a pipeline latency of at most 32 cycles, and a
256-tone report sent at full rate is taken in at most 520 cycles.

Steering vectors
----------------

Angle codes step by pi/256 with a half-step offset. A phi code p (0 to 511)
stands for (p + 0.5) pi/256, and a psi code q (0 to 127) for
(q + 0.5) pi/256. All sines and cosines come from one quarter-wave table of
128 unsigned 10-bit entries:

    S[k] = min(round(1024 sin((k + 0.5) pi / 256)), 1023),  k = 0 .. 127

where round goes to the nearest integer, ties away from zero. For example
S[0] = 6, S[1] = 19, S[124] = 1023 and S[127] = 1023.

For a psi code q, sin(psi) = S[q] and cos(psi) = S[127 - q]. For a phi code
p with quadrant u = p[8:7] and index k = p[6:0]:

======== ============ ============
u        cos(phi)     sin(phi)
======== ============ ============
0        S[127-k]     S[k]
1        -S[k]        S[127-k]
2        -S[127-k]    -S[k]
3        S[k]         -S[127-k]
======== ============ ============

The vector is

    v = [e^(j phi11) c21 c31 c41,  e^(j phi21) s21 c31 c41,  e^(j phi31) s31 c41,  s41]

with cXY = cos(psiXY) and sXY = sin(psiXY). It is formed from unsigned
magnitudes at a scale of 1024, so every intermediate value is a 10-bit
unsigned number and every product of two of them is a 20-bit unsigned number.
Let r10(a, b) = (a b + 512) >> 10, the product rounded to nearest with ties
away from zero and kept at a scale of 1024:

    m34 = r10(c31, c41)
    m0  = r10(c21, m34)
    m1  = r10(s21, m34)
    m2  = r10(s31, c41)
    m3  = s41

The outputs are at a scale of 128. For element e = 0, 1, 2 with magnitude
m_e and phase phi, I = out(cos(phi), m_e) and Q = out(sin(phi), m_e), where
for a signed table value c:

    out(c, m) = sign(c) * min((|c| m + 4096) >> 13, 127)

Element 3 is real: I = min((m3 + 4) >> 3, 127) and Q = 0. These are the ten
products of the decompressor (one for m34, three for m0 to m2, six for the
outputs), each rounded once with ties away from zero. The saturation to
+/-127 keeps a dominant element from wrapping to -128. The results are 8-bit
two's complement numbers.

Element e of a station is stored at bits 16e+15 to 16e of its 64-bit vector,
with I in the low byte. Bank b holds station 2b in bits 63:0 and station
2b+1 in bits 127:64 of the word at address t (the tone).

Correlation and orthogonality
-----------------------------

A sweep computes, for every pair of stations (i, j) with i <= j,

    C(i, j) = sum over t = 0..255 and e = 0..3 of conj(a_e(t)) b_e(t)

with a the vector of station i and b that of station j, so
Re = aI bI + aQ bQ and Im = aI bQ - aQ bI. The sums are exact. Each
component fits in 27-bit two's complement (the largest magnitude is
256 x 4 x 2 x 127 x 127 < 2^25). The norm of station i is n_i = Re C(i, i).

Each result is then windowed with the register ``WINDOW`` (w, 0 to 11):

    win(x) = clamp(x >>> w, -32768, 32767)

where >>> is an arithmetic shift right (truncation toward minus infinity).
Stations i < j are orthogonal when

    (win(Re C)^2 + win(Im C)^2) * 2^16 <= T * win(n_i) * win(n_j)

with T the 16-bit unsigned ``THRESHOLD``. The left side is at most 2^47 and
the right side below 2^46, so a 48-bit unsigned compare is exact. A station
whose vectors are all zero has a norm of zero and is orthogonal to every
station.

Groups
------

The former walks the 16 slots of the priority list in order, slot 0 first.
The station in a slot is skipped when it is disabled in ``ENABLE`` or already
placed (a station named in several slots counts once). Otherwise it opens a
new group and is placed. The later slots are then walked in order, and each
enabled station not yet placed joins the group when it is orthogonal to every
member and the group has fewer members than the largest group size,
which is ``GROUP_SIZE[1:0] + 1``. A station named in
no slot is never placed.

The groups leave in the order in which they were opened, one mask per
transfer on the ``grp_`` link (``grp_valid`` held with a stable mask until
``grp_ready``). The last mask of a sweep has ``grp_last`` set. A sweep that
forms no group sends one mask of zero with ``grp_last`` set. The sweep is over
when its last mask is accepted.

Registers
---------

The registers sit on the AHB-Lite port on ``hclk``. Addresses are byte
addresses of 32-bit words, and ``haddr[1:0]`` and ``hsize`` are ignored:
every access reads or writes the whole word.

The words 0x34 to 0x3C, 0x50 to 0x5C and 0x80 to 0xFC map no register. A read
or a write there gets the ERROR response. The registers from 0x20 to 0x7C have
no writable field, so a write to any of them gets the ERROR response as well.
Such a write changes nothing, and such a read returns zero. Every other access
gets OKAY. A read of CTRL returns zero, and a write to a read-only field of
CTRL or STATUS (CTRL bits 31 to 1, STATUS bits other than 8) is taken and
ignores those bits. Bits outside the listed fields read zero and ignore
writes.

Release 1.2 and earlier answer every transfer with OKAY. There, reads of
unmapped words return zero, and writes to them or to read-only fields have no
effect.

======= ================ ==== =========== =========================================================
Address Name             Type Reset       Fields
======= ================ ==== =========== =========================================================
0x00    CTRL             W    0           [0] START: write 1 to start a sweep; reads 0
0x04    STATUS           R/W  see below   [0] BUSY, [1] FILL, [2] CORE_RESET, [3] REPORT_OPEN,
                                          [8] START_CANCELLED (write 1 to clear)
0x08    ENABLE           R/W  0x0000      [15:0] station enables
0x0C    GROUP_SIZE       R/W  3           [1:0] largest group size minus one
0x10    THRESHOLD        R/W  0x1000      [15:0] T
0x14    WINDOW           R/W  8           [3:0] w; values above 11 act as 11
0x18    PRIORITY_LO      R/W  0x76543210  slot s (0 to 7) in bits 4s+3 to 4s
0x1C    PRIORITY_HI      R/W  0xFEDCBA98  slot s (8 to 15) in bits 4(s-8)+3 to 4(s-8)
0x20    REFUSED_STARTS   R    0           [15:0] starts refused because a sweep was pending
0x24    SHORT_REPORTS    R    0           [15:0] reports ended early
0x28    LONG_REPORTS     R    0           [15:0] reports ended late
0x2C    ORPHAN_BEATS     R    0           [15:0] beats dropped outside a report
0x30    SWEEPS           R    0           [15:0] sweeps whose last mask was accepted
0x40    ORTH0 to ORTH3   R    0           orthogonality bits of the last sweep, see below
0x60    NORM0 to NORM7   R    0           norm windows of the last sweep, see below
======= ================ ==== =========== =========================================================

ORTH0 to ORTH3 (0x40, 0x44, 0x48, 0x4C) hold the 120 orthogonality bits of
the cross pairs in row order, (0,1), (0,2) to (0,15), (1,2) to (14,15). Pair k
is bit k mod 32 of ORTH(k / 32), and bits 24 to 31 of ORTH3 read zero.
NORM0 to NORM7 (0x60 to 0x7C) hold win(n_s) of the last sweep, station 2i in
bits 15:0 and station 2i+1 in bits 31:16 of NORM(i). Both show the last sweep
whose correlations have all been normalized, and read zero after
``core_rst_n``.

STATUS bits:

- BUSY: a start has been taken by the core and its sweep or its masks are
  still pending.
- FILL: the banks are being cleared after the release of ``core_rst_n``. It
  reads 0 from 16 ``hclk`` cycles after the assertion of ``core_rst_n`` at the
  latest until the release.
- CORE_RESET: ``core_rst_n`` is asserted, as seen by the register file
  through its synchronizer.
- REPORT_OPEN: a report's first beat was accepted and its last tone is not yet
  written.
- START_CANCELLED: a start met ``core_rst_n`` and the core did not take it
  (see Resets). Sticky, cleared by writing 1 or by ``hresetn``.

The counters, ORTH, NORM and STATUS bits 0, 1 and 3 live in the core domain
and are cleared by ``core_rst_n``. The counters saturate at 0xFFFF. They reach
the register file through a free-running handshake, so a read shows the core
state of at most 16 ``hclk`` cycles earlier. The handshake keeps running while
``core_rst_n`` is asserted, so reads during and after a core reset show the
cleared state within the same bound.

AHB-Lite transfers
~~~~~~~~~~~~~~~~~~

A transfer is taken when ``hsel``, ``htrans[1]`` and ``hready`` are high at an
address phase, and never at an edge with ``hresetn`` low. Reads of mapped
words have no wait state. Writes have none, except that a write to CTRL or to
a setting (0x08 to 0x1C) waits with ``hreadyout`` low while a start handshake
is in progress. A settings write behind a start waits at most four ``hclk``
cycles, and a CTRL write waits until the handshake has returned to idle, at
most ten ``hclk`` cycles. A CTRL write after a request withdrawn because of
``core_rst_n`` (see Resets) also waits until seven ``hclk`` cycles have passed
since the withdrawal.

A transfer that gets the ERROR response (see Registers) has a data phase of
exactly two cycles:

========= ============= ========= =========================================================
Cycle     ``hreadyout`` ``hresp`` Bus
========= ============= ========= =========================================================
first     0             1         the next address phase is held, not taken
second    1             1         the next address phase is taken, or the master cancels it
========= ============= ========= =========================================================

``hrdata`` is zero in both cycles. The master can cancel the transfer whose
address phase falls in the second cycle by driving IDLE, or let it proceed,
and in either case it is handled as any other address phase. A further ERROR
transfer can follow at once, so ``hresp`` stays high from one ERROR response
into the next one's first cycle. An ERROR transfer never waits on the start
handshake, and a transfer behind a waiting settings write is taken when that
write completes. Outside an ERROR response ``hresp`` is low.

Starting a sweep
----------------

A write of 1 to CTRL.START copies the settings (ENABLE, GROUP_SIZE,
THRESHOLD, WINDOW and both PRIORITY registers, as they stand before that
write's data phase) into a holding image and raises a request to the core.
The image changes only while no handshake is in progress, and ``hresetn`` does
not clear it, so the core always samples one whole image.

The core takes the request within a few ``core_clk`` cycles, captures the
image and acknowledges at once, before any wait for a report or for the bank
clear, so a settings write behind the start waits only for that acknowledge
(see AHB-Lite transfers). If a sweep is pending at that moment (from a taken
start until its last mask is accepted), the start is refused: the image is not
used and REFUSED_STARTS counts it. Otherwise the sweep begins as soon as

- the bank clear after ``core_rst_n`` has ended, and
- no report is open (a report whose first beat was accepted before the start
  was taken is written to the end first, however long the MAC stalls it).

A report whose first beat is offered after the start was taken waits with
``fb_tready`` low until the sweep's last bank read. From the take of a start
until the sweep's last bank read, ``fb_tready`` is high only for data beats of
a report already open. Every other beat waits. When the start and a first
beat meet within the synchronizer window, either order may occur, and a
report is never split. Settings written during a sweep take effect at the next
start.

``sweep_cycles`` is the number of ``core_clk`` cycles from the first rising
edge after the data phase of the start write to the first rising edge with
``grp_valid`` high, for a sweep that finds the feedback port idle (no report
open, the last ``fb_tlast`` accepted at least 64 cycles earlier). With L
lanes a sweep takes ceil(136/L) passes of 512 cycles, and ``sweep_cycles`` is
at most that plus 128, 17,536 at four lanes. A start that finds a report open
is later by that report's remaining time.

Resets
------

Each reset is synchronous to its own clock, is deasserted on an edge of that
clock, and is used directly by that domain's registers. Each domain sees the
other's reset state through a synchronizer.

========== ============== ==========================================================================
Reset      Minimum length Behaviour
========== ============== ==========================================================================
core_rst_n 16 core_clk    ``fb_tready`` and ``grp_valid`` low, any sweep and open report abandoned,
                          counters and STATUS bits 0, 1 and 3 cleared. A start request that the core
                          has not taken is withdrawn and flagged in START_CANCELLED once the
                          register file has seen the reset at two successive ``hclk`` edges. A start
                          whose write completes while CORE_RESET reads 1 is dropped and flagged at
                          once. A start that the core took before the reset is not flagged, and the
                          reset ends its sweep. After release the eight banks are cleared in
                          parallel in 256 cycles while ``fb_tready`` stays low.
hresetn    4 hclk         ``hreadyout`` high, ``hrdata`` zero, ``hresp`` OKAY, settings to their reset
                          values, a request not yet taken by the core withdrawn, an ERROR response
                          abandoned. The holding image is not
                          cleared, so a start that the core samples in the reset window still
                          uses one whole image, and its sweep runs.
========== ============== ==========================================================================

The minimum lengths cover the other clock. 16 ``core_clk`` cycles (13.3 ns)
span five ``hclk`` edges, so the register file sees the core reset at two
successive edges even when an edge at either end falls in the synchronizer's
sampling window. Four ``hclk`` cycles (10 ns) span more than the synchronizer
and capture delay of a request already in flight to the core.

The first access after each reset:

- ``hresetn``: an AHB transfer whose address phase is in the first ``hclk``
  cycle after release is taken, and a read of a setting returns its reset
  value. A read of a core-domain register may return zero for the first 16
  ``hclk`` cycles after release. The copy of the core state stays zero until
  the first status handshake begun after release has returned, so a read
  never shows core state from before the reset.
- ``core_rst_n``: the release is the rise of ``core_rst_n``, launched by a
  ``core_clk`` edge. Cycles of ``core_clk`` count from that edge, and edges of
  ``hclk`` from the rise itself. ``fb_tready`` rises when the bank clear ends, at most 264
  ``core_clk`` cycles after release. A beat held valid from the first cycle
  after release is taken then and not lost. A start whose write's data phase
  ends at one of the first two rising ``hclk`` edges after the release is
  dropped and flagged in START_CANCELLED. One that ends at the third edge
  or later is taken, and its sweep waits for the bank clear. If the release
  falls in the sampling window of an ``hclk`` edge, that edge may count as
  before or after it. ``grp_valid`` stays low until a sweep has produced its
  first mask.

Because ``fb_tready`` and ``grp_valid`` are registers, a transfer can still
complete on the edge at which ``core_rst_n`` is first sampled low. It belongs
to the traffic that the reset abandons: such a beat is dropped, and such a
mask counts as delivered. From the next edge on, no transfer is taken.

When both resets are asserted together, each side behaves as above and no
start is pending afterwards.

Scan and test
-------------

The flip-flops are replaced by scan flip-flops and stitched into eight chains
during layout. Chains 0 to 6 are clocked by ``core_clk`` and chain 7 by
``hclk``, so no chain crosses a clock. Shift runs at 100 MHz on both clocks
with ``scan_en`` and ``test_mode`` high. The resets are synchronous and the
scan multiplexer bypasses them, so their level does not matter during shift.
Each scan flip-flop passes its inverted output to the next, so a chain of L
flip-flops returns its input L cycles later, inverted when L is odd. The
chain lengths are listed by the stitcher and given in the integration notes
(Barometer-UGE integration notes, Scan and test).

``scan_en`` also drives the test enable of every clock gate, so the gated
registers shift with the others. ``test_mode`` disables the SRAMs, so their read
data is unknown and must be treated as an unknown source in capture.

Ordering summary
----------------

=============================================== ===========================================================
Requests that meet                              Outcome
=============================================== ===========================================================
start and an open report                        the report finishes, then the sweep runs
start and a first beat in the same window       either order, and the report is never split
report offered during a sweep                   waits with ``fb_tready`` low until the last bank read
start while a sweep or its masks are pending    refused, counted in REFUSED_STARTS
settings or CTRL write during a start handshake waits with ``hreadyout`` low (see AHB-Lite transfers)
settings write during a sweep                   taken, used at the next start
two reports for the two stations of one bank    each merge sees the other's written half; the read of a word
                                                never overtakes a pending write to it
``core_rst_n`` during a start handshake         START_CANCELLED set if the core did not take the start,
                                                otherwise the reset ends its sweep
``hresetn`` during a start handshake            request withdrawn; if the core took it, the sweep runs with
                                                the whole image
transfer in the second cycle of an ERROR        taken as usual (the response of its own address decides);
                                                IDLE there is taken as no transfer
ERROR transfer behind a waiting settings write  taken when the write completes, then its two-cycle ERROR
``hresetn`` in either ERROR cycle               response abandoned, ``hresp`` low and ``hreadyout`` high
                                                from the first edge in reset; the first address phase after
                                                release is taken
=============================================== ===========================================================
