# Barometer-UGE

Barometer-UGE is the MU-MIMO user-grouping engine of a tri-band Wi-Fi 7
access-point SoC. It takes compressed beamforming reports from the MAC,
rebuilds each station's steering vectors for 256 tones, correlates every pair
of the 16 stations, and sends groups of up to four mutually orthogonal
stations to the transmit beamformer as 16-bit masks. It is hardened flat in
ASAP7 at 1.2 GHz with eight 256x128 SRAMs in an L-shaped outline.

<img src="runs/img/final_small.png" width="440" alt="Routed layout of run R13"> <img src="runs/img/place_units_small.png" width="440" alt="Placement of run R13 by unit">

Left, the routed block of run R13 (the flow's own final picture); right, the
placement of run R13 by unit (`make picture-place`): the eight SRAMs in
facing pairs in the upper and east arms, the lanes, crossbar and operand
register, decompressor and bank writer in the lower part and the center, and
the notch of the transmit beamformer empty at the upper right.

## Status

Release 1.3 is signed off. Run R16 built it with one `make signoff
NUM_CORES=10` at commit ed61376, from an empty build folder on a clean
checkout, without a stop (14:53 to 18:02 UTC): it rebuilt release 1.2 from
the committed sources, carried the AHB-Lite ERROR response into 1.2's routed
database as a functional ECO (plan, Functional ECO of release 1.3), and its
sign-off call gave `SIGNOFF PASS barometer_uge_eco: 30 passed; not
applicable: antenna, rebuilt, levels, faults`, with frozen, equiv, rtl and
record among the passed checks. Every own check of the target passed. The
ECO added the 13 planned cells, removed the `hresp` tie cell, moved no base
cell and re-laid 32 nets, within its ceiling of 40; its incremental route
ended with no violation after four passes. R16's DEF files and netlists, and
every sign-off figure but the bench's wall time, equal those of R15, which
had built the same releases in two commands at two commits. `make handoff`
and `make check-handoff` passed on R16's build, and `signoff run
signoff/barometer_uge_eco.toml --release` on it gave SIGNOFF PASS (30
passed). The record is `runs/r16_release13_signoff.rst`.

Release 1.2, the layout that 1.3 starts from, is signed off by run R13 at
commit 9cb7a97 (`make signoff NUM_CORES=10 SIGNOFF_ARGS=--record` from an
empty build folder on a clean checkout, `SIGNOFF PASS barometer_uge: 28
passed`, every own check passing; `runs/r13_port_cells_build.rst`). R13 is
the first build that holds every port cell within 10 um of its pin (the
clock ports excepted, see below): the timing views that `make handoff` wrote
from it match the netlist within 1.3 ps at every port group and both corners
(`make check-handoff`), where R11's missed by 13.9 ps on `grp_ready`.

## Targets and results

Figures of release 1.2 from R13 (commit 9cb7a97), its sign-off run and the
own checks of `make signoff`, and `make check-handoff` on the same build.
Those of release 1.3 (R16) are in its section below.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Sweep throughput (`sweep_cycles`, LANES = 4) | at most 17,536 cycles | 17,468 | bench `test=workload` |
| Setup at SS, 833 ps, extracted | met | +7.4 ps; TT +153 ps, FF +213 ps | sign-off slack |
| Hold at SS, TT and FF, extracted | met | +4.0 ps (FF), +8.2 ps (TT), +13.1 ps (SS) | sign-off slack |
| Slew, capacitance, fanout | Liberty limits | none over | sign-off electrical |
| Port-register clock arrival (`core_clk`) | within 41.7 ps of the mean (sign-off); spread at most 60 ps (plan) | 31.4 ps from the mean; spread 51.2 ps at SS, 51.1 ps at FF | sign-off clocks, `make check-clocks` |
| Clock-pin slew at TT | at most 60 ps | 43.0 ps | sign-off clocks |
| Port cells (plan) | within 10 um of their pin | at most 9.3 um placed, 8.2 um final; clock ports 91.2 um (open) | `make check-ports` |
| Timing views against the netlist | within 5 ps at every port group | at most 1.26 ps (SS), 0.88 ps (FF) | `make check-handoff` |
| Routing | no overflow, no violation | no overflow (15.80% used), 0 violations | global route, sign-off routing |
| DRC (kit deck) | no class beyond a stock block's | 0 (114 of 570 windows) | sign-off drc |
| Static IR drop | at most 3% per rail | 0.76% (5.3 mV), 83.7 mW at TT on the workload | sign-off ir, power |
| Scan shift, four-state reset run | every chain shifts; no control output unknown after reset | 8 of 8 chains (6,879 flops); synthesized and final netlists pass (4 masks after 17,718 cycles) | `make check-scan`, `make check-xcheck`, `make check-xcheck-final` |
| Bank address register to accumulator | at most 7 register stages | 7 | `make check-depth` |
| SLVT share of cells | at most 28% | 11.0% of 60,156 cells | `make check-vt-share` |
| Utilization of the L at start | 46% | 45.2% (A_std 7,655.8 um2, L 41,799.1 um2) | `make check-floorplan` |
| Crossbar-region global-route usage | under 85% on every signal layer | at most 77.8% (M2) | `make check-xbar` |
| Die area (frozen outline) | at most 56,015.2 um2 | 56,015.2 um2 | sign-off goals |
| Cells at synthesis | about 50,000 (corrected to 54,000 at four lanes) | 55,010 (the sign-off size check counts 55,002) | synthesis |
| Coverage | 90% of lines and branches | 98.9% lines, 98.1% branches | sign-off coverage |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30, 19 of 20 | sign-off mutants |

## RTL freeze

The outline is frozen (`A_STD` 7,641.7 um2 in `flow/config.mk`): a core box of
293.760 x 183.600 um with a notch of 132.192 x 91.800 um, die 298.080 x
187.920 um. After the freeze the RTL changed twice for reasons from the routed
run R07: eight copies of the element select in each lane (design review DR8)
and one set of request registers kept in each bank (DR19). The netlist has
55,010 cells and 7,655.8 um2 after scan replacement, 0.2% above `A_STD`. The
table and its derivation are in `doc/plan.rst`.

## What is open

- The clock ports keep their first cells where the tree builder puts them:
  `core_clk`'s root buffer 91.2 um from its pin, an SRAM clock chain 31.4 um,
  and `hclk`'s root 34.7 um (`make check-ports` reports them as a known miss;
  `signoff/pending`). A buffer at each clock pin before the tree was built
  (R13a) raised the latest `core_clk` register's insertion delay at SS from
  387.8 to 478.6 ps at the clock-tree stage, over the plan's 400 ps, and was
  taken back. The hand-off check compares no clock port, so what that wire
  does to the views is not measured.
- The group former stays where the global placer puts it, by the AHB
  register file, not at the notch corner as the plan's first estimate had
  it. A placement region at the corner could not be tried: the global
  placer counted the die's 18,407 um2 of fixed area against the region and
  diverged (GPL-0304). `grp_ready` meets its 300 ps budget with +76.3 ps at
  SS on R13's layout (+0.9 ps at placement), with the long wire on the input
  path rather than between registers; a registered ready with a skid buffer
  would move it there and was not needed for timing.
- CI's time depends on the machine's speed at the hour more than on its
  steps, so whether release 1.3 made it slower by more than a minute or two
  is not settled. The last CI of release 1.2, on a clean clone of 9ebf64d,
  took 24.6 min (the RTL steps 4.3 min, synthesis and global placement
  1,121 s, the checks on the placed database 1.5 min side by side). Release
  1.3 adds the patch, its model and cases (about 5 s) and its bench,
  coverage and mutants beside placement at the lowest priority on four jobs.
  Alone on a clean clone with an empty HOME, CI of 1.3 passed 15 of 15 in
  27.7 min on 4ee3a82 (placement 1,263 s, the 1.2 bench 263 s, the 1.3 bench
  625 s beside placement) and in 20.8 min on 6cd3f67 (placement 951 s, the
  1.2 bench 201 s, the 1.3 bench 431 s), the same steps a third faster; the
  base `make final` of R16 ran likewise faster than R15's (124 against 146
  min). Synthesis and global placement are mostly serial, and running the
  RTL steps beside them slowed them by 25% even at the lowest priority (25.6
  min on 45c3b42), so they run one after another. The 20 minutes asked for
  were met by neither 9ebf64d nor 4ee3a82, and missed by 0.8 min on 6cd3f67.
- Hold at FF on release 1.3 is +1.8 ps (R15, R16), against +4.0 ps on 1.2 (R13),
  on the same path (`scan_in[7]` to the status copy register
  `u_ahb_regs.copy_q[57]`). The ECO left every clock wire of 1.2 in place.
  The input delays of `hclk` count from the register that sign-off's
  `at_mean_arrival` picks for the clock, and with `hresp_q` as one more
  `hclk` register that is `copy_q[110]` at 109.3 ps rather than
  `cfg_priority[33]` at 111.5 ps (the two runs' FF hold reports), so the data
  arrives 2.2 ps earlier against the same capture clock. It is met, with 2.2
  ps less margin for a top than 1.2 gives.
- The ECO's route keeps the clock nets of 1.2 by giving their non-default
  rules the default spacing while the router runs and attaching copies of
  their 1.2 wires after it. The router judged those wires by the doubled
  spacing against supply shapes and cells (114 markers) although the 1.2
  route ended without any; why is not known. The wires that come back were
  laid by the 1.2 route under their rule, and sign-off's routing check holds
  nets with a non-default rule to the LEF's spacing, not to the rule's.
- The functional ECO's incremental route is proven on the layout of 1.2: in
  R15 and again in R16's clean `make signoff` it ended with no violation
  after four passes, re-laid 32 nets and left every untouched net's pin
  access as it was (no DRT-1231).
- The timing ECO `make eco-route`, which clears the untouched nets' guides,
  is still off the path to `final`: its one test on R07's database stopped in
  the router's third pass, and it has neither the rule handling of the
  functional ECO nor a run since.
- The four-state reset check depends on how synthesis maps reset logic.
  Plain Yosys merged the zero-fill reset of `fill_address_q[6]` into
  NOR(q, ~q), which the gates resolve and the simulation does not, so the bad
  case now synthesizes with the flow's own steps. A future netlist could show
  the same artefact.
- Two mutants survive. No input that the interface note allows shows them:
  consecutive vectors never share a tone index, and a core reset shorter than
  its 16-cycle minimum is outside the specification.
- The SRAM has a typical view only, so every timing and power figure that
  involves it is an estimate. Its read data is unknown in test mode.
- The DRC deck ran on 114 of the die's 570 windows, as the command draws them.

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
the netlist at SS and 0.88 ps at FF. Release 1.3 is signed off and replaces
1.2. Release 1.3 was first built by R15, in two commands at two commits
(`runs/r15_release13_build.rst`); R16 built it again, equal to R15's, from
one clean `make signoff`.

The change is `eco/ahb_error_response.patch` on a copy of `rtl/`, `tb/`,
`model/`, `tests/` and `design.json` (`make eco-source`), since `rtl/` stays
the RTL of release 1.2 and `make final` rebuilds the 1.2 layout from it. The
patched copy is synthesized by the flow's own steps in variant `eco`, and
`make eco-function` carries the change into `6_final.odb` of the 1.2 build.
`signoff/barometer_uge_eco.toml` signs 1.3 off against that netlist, with the
1.2 database frozen (placement, pins, pin order, outline and clock tree). The
bench of 1.3 adds the ERROR checks to the `test=settings` run, and
`make eco-mutants` catches 14 of 14 mutants of the new logic. `make signoff`
builds and checks 1.3; `make signoff RELEASE=1.2` rebuilds and checks 1.2.

R16's figures for release 1.3, from its sign-off call and own checks (1.2's
are R13's, in the table above):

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
off and is the previous signed-off release; 1.3 replaces it, and `make
signoff RELEASE=1.2` rebuilds and checks it.

## Release 1.1

Release 1.1 is commit 7771412: the RTL, constraints and flow of R11
(58e8838; the commit between adds only R11's row to `runs/signoff.csv`), the
hand-off views that `make handoff` wrote from R11's build at that commit (GDS,
LEF of the L, late and early timing views at SS and FF, netlist, SPEF, SDC per
mode and corner), and the records in `runs/`. `signoff run
signoff/barometer_uge.toml --release` on R11's build at 7771412 gave
`SIGNOFF PASS barometer_uge: 29 passed; not applicable: frozen, antenna,
rebuilt, levels, faults` (`runs/r11_release.txt`). Release 1.1 is signed
off and is the previous signed-off release; 1.2 replaces it. Its timing views
miss flat timing by 13.9 ps on `grp_ready` (10.5 ps at FF) and 6.1 ps on
`grp_last` at FF, so a top that still uses them times those two ports flat.

## Release 1.0

Release 1.0 is commit 884f48c: the RTL, constraints and flow of R10 (3ca809e),
the hand-off views that `make handoff` wrote from R10's build at that commit
(GDS, LEF of the L, late and early timing views at SS and FF, netlist, SPEF,
SDC per mode and corner), and the records in `runs/`. Its `--release` run gave
`SIGNOFF FAIL barometer_uge (not signed off): 28 passed; failed: slack`
(`runs/r10_release.txt`), the 5.1 ps setup miss that R11's ECO has since
closed. 1.0 is not signed off, and 1.1 replaces it.

## Tools

The `signoff` command installed on the machine is the project's sign-off, and
only its SIGNOFF PASS counts as signed off. The flow needs
OpenROAD-flow-scripts with the asap7 platform (`$FLOW_HOME`), OpenROAD,
Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 and
`patch`.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the test command: the locked-file check, model self-test and bad-model check, the test cases against their generator, the unit bench, `signoff` on the RTL and bench with coverage and mutants, the same for the patched copy of release 1.3, the flow through global placement, then side by side the early sign-off run, the floorplan and port-cell checks, the depth check and the bad-input checks |
| `make place` | synthesis, floorplan and placement into `build/flow/` |
| `make final` | the flow to GDS (`6_final.gds`) from `rtl/`, which is the layout of release 1.2; each stage is redone only when its inputs' content changes |
| `make eco-source` | the patched copy of release 1.3 in `build/eco/source/` (`eco/ahb_error_response.patch` on `rtl/`, `tb/`, `model/`, `tests/` and `design.json`) |
| `make eco-synth`, `make eco-function` | the copy through the flow's synthesis (variant `eco`), and the functional ECO (`eco/eco_function.tcl`) on the 1.2 database, then the flow's final report and GDS of variant `eco` |
| `make eco-mutants` | 14 single mutants of the ERROR logic against the bench of 1.3 (about 9 minutes, not in CI) |
| `make signoff` | a clean rebuild to GDS, the ECO of release 1.3 on it, then `make signoff-checks`; `RELEASE=1.2` stops at the base layout and signs it off with `signoff/barometer_uge.toml` |
| `make signoff-checks` | the whole `signoff run` (`signoff/barometer_uge_eco.toml` for 1.3) and, beside it, the own checks on the build as it stands; fails short of SIGNOFF PASS |
| `make handoff` | the hand-off views (GDS, LEF of the L, late and early SS and FF timing views, netlist, SPEF, SDC per mode and corner) in `build/handoff/` |
| `make check-handoff` | the notch stand-in and pin-side check of the LEF, the SDC read-back and the timing views against the netlist, each shown failing on a bad input |
| `make picture-place`, `make picture-final`, `make picture-eco-function` | the placed cells by unit in `runs/img/` |
| `make eco` | the timing ECO by Vt swap on the routed database (`5_4_eco.odb`), which `final` takes |
| `make eco-route` | the timing ECO with new cells and an incremental detailed route (`5_5_eco_route.odb`, not taken by `final`) |
| `python3 model/gen_cases.py` | regenerates the test cases in `tests/cases/` |

The own checks of `make signoff-checks`, each of which is shown to fail on a
bad input: `check-floorplan` (outline, keep-outs, pin sides, macros,
utilization, and the port cells on the global placement), `check-ports` (every
cell on a port net within 10 um of its pin, on the placed and the final
database), `check-xbar`, `check-depth`, `check-vt-share`, `check-xcheck`
and `check-xcheck-final` (four-state reset runs on the synthesized and the
final netlist), `check-scan` (shift through every chain of the final netlist)
`check-clocks` (insertion delay and port-register spread per clock,
corner and mode) and `check-eco` (the ECO's swap and wire checks). With
`RELEASE=1.3`, the default, the checks of the final database and netlist read
the ECO's result (variant `eco`) and those of the synthesized netlist the
patched copy's. The constraints set no clock-path slew limit, so there is
no clock-slew script.

Documents: `doc/plan.rst` (the specification with floorplan, clocking and
budgets), `doc/interface.rst` (ports, registers, formats, ordering, scan),
`doc/integration.rst` and `doc/design_review.rst`. Runs and their records are
in `runs/`.
