# Barometer-UGE

Barometer-UGE is the MU-MIMO user-grouping engine of a tri-band Wi-Fi 7
access-point SoC. It takes compressed beamforming reports from the MAC,
rebuilds each station's steering vectors for 256 tones, correlates every pair
of the 16 stations, and sends groups of up to four mutually orthogonal
stations to the transmit beamformer as 16-bit masks. It is hardened flat in
ASAP7 at 1.2 GHz with eight 256x128 SRAMs in an L-shaped outline.

![Placed layout](runs/img/placed.png)

The picture is the placed database of run R02 (see runs/). Routing, GDS and
sign-off have not been run yet.

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Setup at SS, 833 ps, placed | WNS no worse than -42 ps (trial netlist) | RESULT_WNS | R02, COMMIT |
| Sweep throughput (`sweep_cycles`, LANES = 4) | at most 17,536 cycles | 17,468 | bench `test=workload`, COMMIT |
| Bank address register to accumulator | at most 7 register stages | 7 | depth script, R02 |
| SLVT share of cells | at most 28% | RESULT_SLVT | Vt script, R02 |
| Utilization of the L at start | 46% | RESULT_UTIL | floorplan check, R02 |
| Crossbar-region global-route usage | under 85% on every signal layer | not run | |
| Setup and hold after routing, IR drop, DRC, LVS | sign-off | not run | |
| Cells at synthesis | about 50,000 (estimate) | 54,102 | R02 |

## What is closed and what is open

Closed on the RTL: the testbench (twelve runs) passes with
`signoff run signoff/barometer_uge.toml --only lock,design,bench`, and the
throughput figure is within its limit.

Open: routing, clock-tree sign-off, GDS and the whole `signoff run`; every
miss is listed in `signoff/pending` with its figure. The block is not signed
off.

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
