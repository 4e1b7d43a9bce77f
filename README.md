# Barometer-UGE

Barometer-UGE is the MU-MIMO user-grouping engine of a tri-band Wi-Fi 7
access-point SoC. It takes compressed beamforming reports from the MAC,
rebuilds each station's steering vectors for 256 tones, correlates every pair
of the 16 stations, and sends groups of up to four mutually orthogonal
stations to the transmit beamformer as 16-bit masks. It is hardened flat in
ASAP7 at 1.2 GHz with eight 256x128 SRAMs in an L-shaped outline.

<img src="runs/img/final_small.png" width="440" alt="Routed layout of run R20"> <img src="runs/img/place_units_small.png" width="440" alt="Placement of run R20 by unit">

Left, the routed block of run R20 (the flow's own final picture); right, the
placement of run R20 by unit (`make picture-place`): the eight SRAMs in the
upper and east arms, the lanes, crossbar and operand register, decompressor
and feedback unpacker in the lower left and center, and the notch of the
transmit beamformer empty at the upper right.

## Status

Release 1.5 is signed off. It mends STATUS.FILL, which release 1.4 reads as
1 through a core reset (see Release 1.5), and it is a new layout built from
`rtl/`. Run R20 built and checked it in one clean `make signoff
NUM_CORES=10 SIGNOFF_ARGS=--record` from an empty flow folder at commit
3145c9d. Its sign-off call gave `SIGNOFF PASS barometer_uge: 28 passed; not
applicable: frozen, antenna, rebuilt, levels, faults, record`, with equiv,
rtl, gatesim and slack among the passed checks, and every own check of the
target passed. `make check-handoff` passed on R20's build, and `signoff run
signoff/barometer_uge.toml --release` on it gave `SIGNOFF PASS
barometer_uge: 29 passed; not applicable: frozen, antenna, rebuilt, levels,
faults` (`runs/r20_release.txt`). The record is `runs/r19_release15_build.rst`.

## Targets and results

Figures of release 1.5 from R20 (commit 3145c9d): its sign-off call, the own
checks of `make signoff` and `make check-handoff` on the same build.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Sweep throughput (`sweep_cycles`, LANES = 4) | at most 17,536 cycles | 17,468 | bench `test=workload` |
| Setup at SS, 833 ps, extracted | met | +7.2 ps; TT +166 ps, FF +223 ps | sign-off slack |
| Hold at SS, TT and FF, extracted | met | +6.1 ps (FF), +16.1 ps (TT), +15.9 ps (SS) | sign-off slack |
| Slew, capacitance, fanout | Liberty limits | none over | sign-off electrical |
| Port-register clock arrival (`core_clk`) | within 41.7 ps of the mean (sign-off); spread at most 60 ps (plan) | 30.8 ps from the mean; spread 50.8 ps at SS, 35.4 ps at FF | sign-off clocks, `make check-clocks` |
| Clock-pin slew at TT | at most 60 ps | 52.1 ps | sign-off clocks |
| Port cells (plan) | within 10 um of their pin | at most 7.9 um placed, 6.5 um final; clock ports 105.5 um (open) | `make check-ports` |
| Timing views against the netlist | within 5 ps at every port group | at most 2.19 ps (SS), 1.08 ps (FF) | `make check-handoff` |
| Routing | no overflow, no violation | no overflow, 0 violations | global route, sign-off routing |
| DRC (kit deck) | no class beyond a stock block's | 0 (114 of 570 windows) | sign-off drc |
| Static IR drop | at most 3% per rail | 0.76% VDD (5.3 mV), 0.74% VSS, 84.3 mW at TT on the workload | sign-off ir, power |
| Scan shift, four-state reset run | every chain shifts; no control output unknown after reset | 8 of 8 chains (6,882 flops, `hclk` chain 718); synthesized and final netlists pass (4 masks after 17,718 cycles, with the accumulators and the square register held at zero in reset) | `make check-scan`, `make check-xcheck`, `make check-xcheck-final` |
| Bank address register to accumulator | at most 7 register stages | 7 | `make check-depth` |
| SLVT share of cells | at most 28% | 7.8% of 62,633 cells | `make check-vt-share` |
| Utilization of the L at start | 46% | 45.2% (A_std 7,642.9 um2, L 41,799.1 um2) | `make check-floorplan` |
| Crossbar-region global-route usage | under 85% on every signal layer | at most 77.5% (M2) | `make check-xbar` |
| Die area (frozen outline) | at most 56,015.2 um2 | 56,015.2 um2 | sign-off goals |
| Cells at synthesis | about 50,000 (corrected to 54,000 at four lanes) | 54,981 (the sign-off size check counts 54,973) | synthesis |
| Coverage | 90% of lines and branches | 98.9% lines, 98.2% branches | sign-off coverage |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30, 19 of 20 | sign-off mutants |

## RTL freeze

The outline is frozen (`A_STD` 7,641.7 um2 in `flow/config.mk`): a core box of
293.760 x 183.600 um with a notch of 132.192 x 91.800 um, die 298.080 x
187.920 um. After the freeze the RTL changed twice for reasons from the routed
run R07, eight copies of the element select in each lane (design review DR8)
and one set of request registers kept in each bank (DR19), then for the
ERROR response of release 1.3, the register-file mends of 1.4 and the FILL
mend of 1.5. The netlist of 1.5 has 54,981 cells and 7,642.9 um2 after scan
replacement, 0.02% above `A_STD`, and the outline stays as frozen. The table
and its derivation are in `doc/plan.rst`.

## What is open

- The clock ports keep their first cells where the tree builder puts them:
  on R20, `core_clk`'s root buffer 105.5 um from its pin, an SRAM clock
  chain 48.1 um, and `hclk`'s root 38.1 um (`make check-ports` reports them
  as a known miss; `signoff/pending`). A buffer at each clock pin before the
  tree was built (R13a) raised the latest `core_clk` register's insertion
  delay at SS from 387.8 to 478.6 ps at the clock-tree stage, over the
  plan's 400 ps, and was taken back. The hand-off check compares no clock
  port, so what that wire does to the views is not measured.
- The four-state reset check depends on how synthesis maps registers
  without reset. The lane accumulators and, since R19, the orthogonality
  compare's square register are held at zero in reset because the netlist
  computes their next value from their own on paths that four-state
  simulation cannot cancel. The check therefore does not show, in the gates,
  that those registers are written before they are read, and a future
  netlist could show the same artefact on another register. Plain Yosys
  also once merged the zero-fill reset of `fill_address_q[6]` into NOR(q,
  ~q), so the bad case synthesizes with the flow's own steps.
- The bench's start trials against the release of `core_rst_n` never raise
  a request and then reset the core again, so the withdrawal after two
  sightings of the reset is exercised only by the other runs. Coverage finds
  no line or branch of the register file unreached, and no mutant of the
  sign-off draw fell in the mended logic; a removed `start_dropped` and a
  removed `copy_armed_q` were each caught by the new cases on copies of the
  RTL outside the tree.
- The FILL trials of `test=resets` judge CORE_RESET and the exact STATUS
  value only from 16 `hclk` cycles after the assertion, which a reset of
  under about 48 `core_clk` cycles never reaches, so the 20- and 40-cycle
  resets are judged on FILL alone, and those begun inside a bank clear not
  at all. After the release the trials ask for one read of FILL at 1 and
  for 0 from 264 `core_clk` and 16 `hclk` cycles on, so a clear that ends a
  few cycles early or late is not caught.
- `test=resets` passes on the seed that the sign-off bench runs (1), but on
  7 of seeds 1 to 56 (3, 7, 11, 22, 37, 38, 42) it fails with `bench: sweep
  did not end early in hresetn`. The case that asserts `hresetn` during a
  sweep expects the sweep to end within its reads, and on the failing seeds
  that were looked at (3, 7, 11, 22, 37, 38) the random settings gave ten
  masks or more and the sweep ran on. On those seeds the case does not test
  the reset that it is meant to.
- The group former stays where the global placer puts it, by the AHB
  register file, not at the notch corner as the plan's first estimate had
  it. A placement region at the corner could not be tried: the global
  placer counted the die's 18,407 um2 of fixed area against the region and
  diverged (GPL-0304). `grp_ready` met its 300 ps budget with +76.3 ps at
  SS on R13's layout; R20's `grp_` port groups pass the hand-off check, and
  their internal margins were not read again.
- The timing ECO `make eco-route`, which clears the untouched nets' guides,
  is still off the path to `final`: its one test on R07's database stopped in
  the router's third pass, and it has not run since.
- Two mutants survive (a bank bit stuck in the bank writer's same-word
  compare, and a lost reset of the feedback unpacker's beat-valid register).
  No input that the interface note allows shows them: consecutive vectors
  never share a tone index, and a core reset shorter than its 16-cycle
  minimum is outside the specification.
- The SRAM has a typical view only, so every timing and power figure that
  involves it is an estimate. Its read data is unknown in test mode.
- The DRC deck ran on 114 of the die's 570 windows, as the command draws them.

## Release 1.5

Release 1.5 is commit 76dcf43: the RTL, constraints and flow of R20
(3145c9d; the commits after it add only R20's records and the documents),
the hand-off views that `make handoff` writes from R20's build, and the
records in `runs/`. It mends one fault of release 1.4: STATUS read 0x006,
with FILL set, through the whole of a `core_rst_n` reset. In 1.5 FILL reads
0 from 16 `hclk` cycles after the assertion at the latest until the
release, and 1 while the banks are cleared after it (interface note,
Registers). The bench's `test=resets` run polls STATUS through 15 core
resets and fails on the RTL of 1.4 (23 failures,
`runs/r19_release15_build.rst`); `rtl/` at 6cd3f67, the RTL of 1.2,
passes these trials.

1.5 is a new layout. The outline, the pins and their order and the supply
pins come from the same unchanged scripts as in 1.2 to 1.4 (the files were
not compared), and the timing views, the netlist and the parasitics are
new. The scan chains keep their lengths (`hclk` chain 718). Release 1.5 is
signed off and replaces 1.4.

CI alone on a clean clone of 37d2012 with an empty HOME passed 11 of 11 in
12.6 min (placement 554 s, the bench with coverage and mutants 149 s),
within the 20 minutes asked for; on fe4eb25, beside the `--release` run of
R20, it took 16.2 min.

## Release 1.4

Release 1.4 is commit 928d7dc: the RTL, constraints and flow of R18 (13b527a; the commits after it add only R18's records and the documents),
the hand-off views that `make handoff` wrote from R18's build, and the
records in `runs/`. It mends two faults of the register file that releases
1.0 to 1.3 have:

- A start written as `core_rst_n` is released could be taken by the core and
  still flagged in START_CANCELLED. In 1.4 a start whose write's data phase
  ends at one of the first two rising `hclk` edges after the release is
  dropped and flagged, and one that ends later is taken; START_CANCELLED is
  set exactly when the core did not take the start (interface note, Resets).
- After a long `hresetn`, reads in the first cycles after release could show
  core state from before the reset. In 1.4 the copy stays zero until the
  first status handshake begun after the release has returned.

The bench's `test=resets` run checks both, and fails on the RTL of 1.3 (34
failures, `runs/r18_release14_build.rst`). 1.4 is a new layout. The outline,
the pins and their order and the supply pins come from the same unchanged
scripts as in 1.2 and 1.3 (the files were not compared), and the timing
views, the netlist and the parasitics are new. Two flip-flops join the
`hclk` scan chain (718). Release 1.4 reads FILL as 1 through a core reset
(see Release 1.5). Its sign-off call and own checks passed on R18 in two
commands whose synthesis came from another run, not in one clean `make
signoff`, so it is not called signed off. 1.5 replaces it.

CI drops the patched copy of 1.3 and its bench (15 steps to 11). Alone on a
clean clone of 928d7dc with an empty HOME it passed 11 of 11 in 13.1 min
(placement 566 s, the bench with coverage and mutants 161 s), within the 20
minutes asked for; on b3ce657, beside the `--release` run of R18, it took
15.6 min.

## Release 1.3

Release 1.3 is commit 6cd3f67: the RTL, constraints, flow and ECO of R16
(ed61376; 6cd3f67 adds only R16's records and the documents), the hand-off views
that `make handoff` wrote from R16's build (GDS, LEF of the L, late and early
timing views at SS and FF, netlist, SPEF, SDC per mode and corner), and the
records in `runs/`. R16's `make signoff` gave SIGNOFF PASS with frozen,
equiv and rtl among the 30 checks passed (`runs/r16_signoff.txt`), and
`signoff run signoff/barometer_uge_eco.toml --release` on R16's build at
ed61376 gave `SIGNOFF PASS barometer_uge_eco: 30 passed; not applicable:
antenna, rebuilt, levels, faults` (`runs/r16_release.txt`). `make
check-handoff` passed on those views, every port group within 1.26 ps of
the netlist at SS and 0.88 ps at FF. Release 1.3 is signed off; it replaced
1.2, and 1.4 and then 1.5 followed it. Release 1.3 was first built by R15, in two
commands at two commits (`runs/r15_release13_build.rst`); R16 built it again, equal to R15's, from
one clean `make signoff`.

The change was carried as `eco/ahb_error_response.patch` on a copy of `rtl/`,
`tb/`, `model/`, `tests/` and `design.json`, since `rtl/` then stayed the RTL
of release 1.2. The flow synthesized the patched copy in variant `eco`, and
`eco/eco_function.tcl` carried the change into `6_final.odb` of the 1.2
build. `signoff/barometer_uge_eco.toml` signed 1.3 off against that netlist,
with the 1.2 database frozen (placement, pins, pin order, outline and clock
tree). The layouts of releases 1.4 and 1.5 no longer need the ECO: its patch, its
script, `scripts/eco_relocate.py` and its sign-off configuration stay in the
tree, outside the build and CI, and run at commit 6cd3f67, where `make
signoff` builds and checks 1.3 and `make signoff RELEASE=1.2` rebuilds and
checks 1.2. Release 1.3 has both register-file faults that 1.4 mends (see
Release 1.4).

R16's figures for release 1.3, from its sign-off call and own checks (1.2's
are R13's, in `runs/r13_port_cells_build.rst`):

| Target | Specification | Measured (R16) | Source |
|---|---|---|---|
| ECO: base cells moved, cells added, nets re-laid | 0, at most 20, at most 40 (plan) | 0, 13, 32 | sign-off frozen, goals |
| ECO: incremental detailed route | no violation | 0 after 4 passes (79, 7, 10, 0) | `6_0_eco_function.log` |
| Setup at SS, 833 ps, extracted | met | +7.4 ps | sign-off slack |
| Hold at SS, TT and FF, extracted | met | +1.8 ps (FF), +8.8 ps (TT), +13.1 ps (SS) | sign-off slack |
| Static IR drop | at most 3% per rail | 0.76% VDD, 0.74% VSS; 83.7 mW at TT on the workload | sign-off ir, power |
| Routing, DRC (kit deck) | no violation; no class beyond a stock block's | 0 shorts, 0 opens, 0 violations; DRC passed on 114 of 570 windows | sign-off routing, drc |
| Scan shift | every chain shifts | 8 of 8 chains, 6,880 flops (`hclk` chain 716) | `make check-scan` |
| Port-register clock spread (`core_clk`) | at most 60 ps (plan) | 51.2 ps at SS, 51.1 ps at FF | `make check-clocks` |
| SLVT share of cells | at most 28% | 11.0% of 60,168 cells | `make check-vt-share` |

## Release 1.2

Release 1.2 is commit 74faeba: the RTL, constraints and flow of R13
(9cb7a97; the commits between change only the records, the documents and
the output of the port-cell check), the hand-off views that `make handoff`
wrote from R13's build at 9cb7a97 (GDS, LEF of the L, late and early timing
views at SS and FF, netlist, SPEF, SDC per mode and corner), and the records
in `runs/`. `make check-handoff` passed on those views at every port group
and both corners, each difference from the netlist within 1.3 ps.
`signoff run signoff/barometer_uge.toml --release` on R13's build at 74faeba
gave `SIGNOFF PASS barometer_uge: 29 passed; not applicable: frozen, antenna,
rebuilt, levels, faults` (`runs/r13_release.txt`). Release 1.2 is signed
off; 1.3 replaced it, and `make signoff RELEASE=1.2` at commit 6cd3f67
rebuilds and checks it. Releases 1.0 to 1.2 have both register-file faults
that 1.4 mends.

## Release 1.1

Release 1.1 is commit 7771412: the RTL, constraints and flow of R11
(58e8838; the commit between adds only R11's row to `runs/signoff.csv`), the
hand-off views that `make handoff` wrote from R11's build at that commit (GDS,
LEF of the L, late and early timing views at SS and FF, netlist, SPEF, SDC per
mode and corner), and the records in `runs/`. `signoff run
signoff/barometer_uge.toml --release` on R11's build at 7771412 gave
`SIGNOFF PASS barometer_uge: 29 passed; not applicable: frozen, antenna,
rebuilt, levels, faults` (`runs/r11_release.txt`). Release 1.1 is signed
off; 1.2 replaced it. Its timing views
miss flat timing by 13.9 ps on `grp_ready` (10.5 ps at FF) and 6.1 ps on
`grp_last` at FF, so a top that still uses them times those two ports flat.

## Release 1.0

Release 1.0 is commit 884f48c: the RTL, constraints and flow of R10 (3ca809e),
the hand-off views that `make handoff` wrote from R10's build at that commit
(GDS, LEF of the L, late and early timing views at SS and FF, netlist, SPEF,
SDC per mode and corner), and the records in `runs/`. Its `--release` run gave
`SIGNOFF FAIL barometer_uge (not signed off): 28 passed; failed: slack`
(`runs/r10_release.txt`), the 5.1 ps setup miss that R11's ECO has since
closed. 1.0 is not signed off, and 1.1 replaced it.

## Tools

The `signoff` command installed on the machine is the project's sign-off, and
only its SIGNOFF PASS counts as signed off. The flow needs
OpenROAD-flow-scripts with the asap7 platform (`$FLOW_HOME`), OpenROAD,
Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 and
`patch`.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the test command: the locked-file check, model self-test and bad-model check, the test cases against their generator, the unit bench, `signoff` on the RTL and bench with coverage and mutants, the flow through global placement, then side by side the early sign-off run, the floorplan and port-cell checks, the depth check and the bad-input checks |
| `make place` | synthesis, floorplan and placement into `build/flow/` |
| `make final` | the flow to GDS (`6_final.gds`) from `rtl/`; each stage is redone only when its inputs' content changes |
| `make signoff` | a clean rebuild to GDS, then `make signoff-checks` |
| `make signoff-checks` | the whole `signoff run signoff/barometer_uge.toml` and, beside it, the own checks on the build as it stands; fails short of SIGNOFF PASS or on any own check |
| `make handoff` | the hand-off views (GDS, LEF of the L, late and early SS and FF timing views, netlist, SPEF, SDC per mode and corner) in `build/handoff/` |
| `make check-handoff` | the notch stand-in and pin-side check of the LEF, the SDC read-back and the timing views against the netlist, each shown failing on a bad input |
| `make picture-place`, `make picture-final` | the placed cells by unit in `runs/img/` |
| `make eco` | the timing ECO by Vt swap on the routed database (`5_4_eco.odb`), which `final` takes |
| `make eco-route` | the timing ECO with new cells and an incremental detailed route (`5_5_eco_route.odb`, not taken by `final`) |
| `make error-mutants` | 14 single mutants of the ERROR logic against the bench (about 9 minutes, not in CI) |
| `python3 model/gen_cases.py` | regenerates the test cases in `tests/cases/` |

The own checks of `make signoff-checks`, each of which is shown to fail on a
bad input: `check-floorplan` (outline, keep-outs, pin sides, macros,
utilization, and the port cells on the global placement), `check-ports` (every
cell on a port net within 10 um of its pin, on the placed and the final
database), `check-xbar`, `check-depth`, `check-vt-share`, `check-xcheck`
and `check-xcheck-final` (four-state reset runs on the synthesized and the
final netlist), `check-scan` (shift through every chain of the final netlist)
`check-clocks` (insertion delay and port-register spread per clock,
corner and mode) and `check-eco` (the timing ECO's swap and wire checks). The
constraints set no clock-path slew limit, so there is no clock-slew script.

Documents: `doc/plan.rst` (the specification with floorplan, clocking and
budgets), `doc/interface.rst` (ports, registers, formats, ordering, scan),
`doc/integration.rst` and `doc/design_review.rst`. Runs and their records are
in `runs/`.
