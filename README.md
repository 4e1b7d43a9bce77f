# Barometer-UGE

Barometer-UGE is the MU-MIMO user-grouping engine of a tri-band Wi-Fi 7
access-point SoC. It takes compressed beamforming reports from the MAC,
rebuilds each station's steering vectors for 256 tones, correlates every pair
of the 16 stations, and sends groups of up to four mutually orthogonal
stations to the transmit beamformer as 16-bit masks. It is hardened flat in
ASAP7 at 1.2 GHz with eight 256x128 SRAMs in an L-shaped outline.

![Placed layout](runs/img/placed.png)

Cell density of the placed database of run R04 after setup repair (green:
the eight SRAMs, grey: the notch that belongs to the transmit beamformer).
Routing, GDS and sign-off have not been run yet.

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Setup at SS, 833 ps, placed | WNS no worse than -42 ps (trial netlist) | -4.2 ps (TNS -16 ps, 9 endpoints), after the flow's post-placement repair | R04, 703b7f8 |
| Sweep throughput (`sweep_cycles`, LANES = 4) | at most 17,536 cycles | 17,468 | bench `test=workload`, b887150 |
| Bank address register to accumulator | at most 7 register stages | 7 | `scripts/check_depth.tcl`, R02 and CI |
| SLVT share of cells | at most 28% | 9.3% | `scripts/check_vt_share.tcl`, R04 |
| Utilization of the L at start | 46% | 45.2% at start, 46.0% placed | `scripts/check_floorplan.tcl`, R04 |
| Crossbar-region global-route usage | under 85% on every signal layer | not measured on the design (script written and seen to fail on a crowded grid) | |
| Setup and hold after the clock tree, SS, placement parasitics | met | setup -17.3 ps (17 endpoints in one lane stage), hold +12.4 ps | R05, 65da0f0 |
| Setup and hold after routing, IR drop, DRC, LVS | sign-off | not run | |
| Cells at synthesis | about 50,000 (estimate; corrected to 54,000 at four lanes) | 54,102 (R01), 55,033 (R03) | R01, R03 |

## What is closed and what is open

Closed on the RTL: the testbench (twelve runs) passes with
`signoff run signoff/barometer_uge.toml --only lock,design,bench,coverage,mutants`
(coverage 98.9% of lines and 98.1% of branches, mutants 29 of 30 and 19 of 20
in control logic), and the throughput figure is within its limit. The early
sign-off run (`signoff run ... --early` on the globally placed database)
passes in CI with SIGNOFF PARTIAL, its best verdict. The four-state reset run
of the synthesized netlist (`tests/run_xcheck.sh`) passes; it holds the lane
accumulators' inputs at 0 during reset, because the cell models leave them X
where the gates give 0 (see `tests/run_xcheck.sh`).

Open: hold at FF, routing, GDS and the whole `signoff run`. After the clock
tree (R05) setup at SS misses by 17.3 ps in one lane stage. Every
check that cannot pass yet is listed in `signoff/pending`. The block is not
signed off. Two mutants survive, and no input that the interface note allows
shows them (consecutive vectors never share a tone index, and a core reset
shorter than its 16-cycle minimum). Flat synthesis merges the eight bank
address registers into one set, so the plan's register per bank channel is
not in the netlist (the depth is still 7).

The `signoff` command is the project's sign-off, and only its SIGNOFF PASS
counts as signed off.

## Using the repository

Tools needed: `signoff` (the project's sign-off command, installed on the
machine), OpenROAD-flow-scripts with the asap7 platform (`$FLOW_HOME`),
OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog and Python 3.

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-test, unit bench, `signoff` on the RTL and bench with mutants, the flow through global placement, the early sign-off run and the floorplan checks |
| `make place` | synthesis, floorplan and placement into `build/flow/` |
| `make final` | the flow to GDS |
| `make signoff` | a clean rebuild to GDS, the whole `signoff run` and the project's own checks |
| `python3 model/gen_cases.py` | regenerates the test cases in `tests/cases/` |

Documents: `doc/plan.rst` (the specification with floorplan, clocking and
budgets), `doc/interface.rst` (ports, registers, formats and ordering),
`doc/integration.rst` and `doc/design_review.rst`. Runs and their records are
in `runs/`.
