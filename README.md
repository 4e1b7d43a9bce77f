# Barometer-UGE

Barometer-UGE is the MU-MIMO user-grouping engine of a tri-band Wi-Fi 7
access-point SoC. It takes compressed beamforming reports from the MAC,
rebuilds each station's steering vectors for 256 tones, correlates every pair
of the 16 stations, and sends groups of up to four mutually orthogonal
stations to the transmit beamformer as 16-bit masks. It is hardened flat in
ASAP7 at 1.2 GHz with eight 256x128 SRAMs in an L-shaped outline.

![Final layout](runs/img/final.png)

The routed block of run R07 (the flow's own final picture of that run): the
eight SRAMs in facing pairs in the upper and east arms, the logic in the
lower part and the center, and the notch of the transmit beamformer empty at
the upper right.

## Status

The block is not signed off. The whole `signoff run` of R07, on the routed
database of a clean build (started from an empty flow folder at commit
4cbe463 and finished at 88efccf), gave
SIGNOFF FAIL: 23 checks passed (among them bench, gatesim, coverage,
mutants, equivalence with the synthesized netlist and the RTL, crossings,
placement, grid, LVS, power and IR drop), and five did not: slack and
routing (open), and drc, clocks and electrical (failed). Every miss is
listed in `signoff/pending` with its figure, and the record of the run is
`runs/r07_clean_build.rst`. Of the own checks, all pass but the port-register
clock spread (`check-clocks`).

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Sweep throughput (`sweep_cycles`, LANES = 4) | at most 17,536 cycles | 17,468 | bench `test=workload`, R07 |
| Setup at SS, 833 ps, extracted | met | -13.8 ps on 38 lane partial-product endpoints | R07 sign-off, 88efccf |
| Hold at SS and FF, extracted | met | SS met; FF -3.0 ps on 6 SRAM write-data endpoints (func and shift) | R07 sign-off, 88efccf |
| Slew at SS, TT and FF | Liberty limit 320 ps | 52 (SS) to 141 (FF) pins over, worst 350 ps, mostly scan-enable pins | R07 sign-off, 88efccf |
| Port-register clock arrival (`core_clk`) | within 41.7 ps of the mean (sign-off); spread at most 60 ps (plan) | 44.7 ps from the mean, spread 67.0 ps at SS (58.9 ps at FF); `hclk` 21.9 ps | R07 sign-off and `make check-clocks` |
| Clock-pin slew at TT | at most 60 ps | 22.7 ps | R07 sign-off |
| Routing | no overflow, no violation | no overflow (15.95% used); 2 spacing violations left by the detailed router against the notch's obstruction | R07 sign-off |
| DRC (kit deck) | no class beyond a stock block's | 414 M6.W.2 and 137 V7.M7.EN.1 markers at the power grid's M5-to-M8 via stacks | R07 sign-off |
| Static IR drop | at most 3% per rail | 0.57% VDD, 0.73% VSS (84.2 mW at TT on the workload) | R07 sign-off |
| Scan shift, four-state reset run | every chain shifts; no control output unknown after reset | 8 of 8 chains (6,788 flops); final netlist passes | `make check-scan`, `make check-xcheck-final`, R07 |
| Bank address register to accumulator | at most 7 register stages | 7 | `make check-depth`, R07 |
| SLVT share of cells | at most 28% | 10.5% of 60,371 cells | `make check-vt-share`, R07 |
| Utilization of the L at start | 46% | 45.2% (A_std 7,641.7 um2, L 41,799.1 um2) | `make check-floorplan`, R07 |
| Crossbar-region global-route usage | under 85% on every signal layer | at most 77.1% (M2) | `make check-xbar`, R07 |
| Cells at synthesis | about 50,000 (corrected to 54,000 at four lanes) | 55,025 (the sign-off size check reports 49,983) | R07 |
| Coverage | 90% of lines and branches | 98.9% lines, 98.1% branches, no exclusions | R07 sign-off |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30, 19 of 20 | R07 sign-off |

## RTL freeze

The RTL is frozen at the state synthesized for runs R04 to R07 (no RTL
change since commit 61f0b30). The synthesized netlist has 55,025 standard
cells with 7,146.9 um2, and 7,641.7 um2 after scan replacement (`A_STD` in
`flow/config.mk`). At 46% of the L, with the macros, that gives a core box of
293.760 x 183.600 um with a notch of 132.192 x 91.800 um (L core area
41,799.1 um2 on the placement grid, die 298.080 x 187.920 um). An RTL change
now needs a reason from a report, a review finding or a failing test. The
table and its derivation are in `doc/plan.rst`.

## What is open

The first four items are rows of `signoff/pending`, with their figures from
R07.

- Setup at SS misses by 13.8 ps on 38 lane partial-product endpoints, and
  hold at FF by 3.0 ps on 6 SRAM write-data endpoints. The timing ECO
  (`make eco`) repairs both in its repair step on the routed database (setup
  +0.4 ps with 74 resized cells, hold +10.0 ps with 108 buffers, by its own
  extraction), but its detailed route then
  lays every net again, so `make final` does not take it yet.
- Slew is over the 320 ps Liberty limit on up to 141 pins (FF), mostly the
  scan-enable pins, and two spacing violations remain from the detailed
  router. Both wait for the same incremental ECO.
- DRC finds M6 width and V7 enclosure markers at the power grid's M5-to-M8
  via stacks, whose M6 and M7 landing pads are as tall as the 1.6 um M8
  straps. The grid script must limit those stacks.
- `core_clk` port registers that only `core_rst_n` reaches are clocked up to
  44.7 ps from the mean (limit 41.7 ps), and their spread is 67.0 ps against
  the plan's 60 ps.
- Two mutants survive. No input that the interface note allows shows them:
  consecutive vectors never share a tone index, and a core reset shorter
  than its 16-cycle minimum is outside the specification.
- Flat synthesis merges the eight bank address registers into one set, so
  the plan's register per bank channel is not in the netlist (the depth is
  still 7).
- The SRAM has a typical view only, so every timing and power figure that
  involves it is an estimate. Its read data is unknown in test mode, and
  test-pattern generation must treat it as an unknown source.
- The DRC deck ran on 114 of the die's 570 windows, as the command draws
  them, so markers outside those windows are not counted.
- The R07 build was started by `make signoff` at commit 4cbe463 and
  continued by `make final` at the commits up to 88efccf, whose changes the
  stages up to detailed routing do not read (see the run record). A single
  uninterrupted `make signoff` at one commit has not been run.

## Tools

The `signoff` command installed on the machine is the project's sign-off, and
only its SIGNOFF PASS counts as signed off. The flow needs
OpenROAD-flow-scripts with the asap7 platform (`$FLOW_HOME`), OpenROAD,
Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and Python 3.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-test, unit bench, `signoff` on the RTL and bench with coverage and mutants, the flow through global placement, the early sign-off run and the floorplan, depth and bad-input checks |
| `make place` | synthesis, floorplan and placement into `build/flow/` |
| `make final` | the flow to GDS (`6_final.gds`), each stage redone only when its inputs' content changes |
| `make signoff` | a clean rebuild to GDS, then `make signoff-checks` |
| `make signoff-checks` | the whole `signoff run` and the own checks on the build as it stands; fails short of SIGNOFF PASS |
| `make handoff` | the hand-off views (GDS, LEF, SS and FF timing views, netlist, SPEF, SDC) in `build/handoff/` |
| `make eco` | the timing ECO on the routed database into `5_4_eco.odb` (not taken by `final`, see R07) |
| `python3 model/gen_cases.py` | regenerates the test cases in `tests/cases/` |

The own checks of `make signoff-checks`, each of which is shown to fail on a
bad input: `check-floorplan` (outline, keep-outs, pin sides, macros,
utilization), `check-xbar`, `check-depth`, `check-vt-share`, `check-xcheck`
and `check-xcheck-final` (four-state reset runs on the synthesized and the
final netlist), `check-scan` (shift through every chain of the final netlist)
and `check-clocks` (insertion delay and port-register spread per clock,
corner and mode). The constraints set no clock-path slew limit, so there is
no clock-slew script.

Documents: `doc/plan.rst` (the specification with floorplan, clocking and
budgets), `doc/interface.rst` (ports, registers, formats, ordering, scan),
`doc/integration.rst` and `doc/design_review.rst`. Runs and their records are
in `runs/`.
