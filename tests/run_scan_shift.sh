#!/usr/bin/env bash
# Usage: tests/run_scan_shift.sh NETLIST CHAIN_REPORT
set -euo pipefail
cd "$(dirname "$0")/.."

netlist=${1:?give the stitched netlist}
report=${2:?give the scan chain report}
for file in "$netlist" "$report"; do
  if [ ! -s "$file" ]; then
    echo "SCAN-SHIFT FAIL $file is missing or empty"
    exit 1
  fi
done
for tool in iverilog vvp python3 timeout; do
  command -v $tool > /dev/null || { echo "SCAN-SHIFT FAIL $tool not found"; exit 1; }
done

out=build/scan/$(basename "$(dirname "$netlist")")_$(basename "$netlist" .v)
rm -rf "$out"
mkdir -p "$out"
flow_home=${FLOW_HOME:-/opt/orfs/flow}
cells=$flow_home/platforms/asap7/verilog/stdcell
for file in "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" "$cells/empty.v" "$flow_home/platforms/asap7/verilog/fakeram_256x128.v"; do
  if [ ! -s "$file" ]; then
    echo "SCAN-SHIFT FAIL cell model $file is missing"
    exit 1
  fi
done

# MODELS
# The run copy of the kit's sequential cells keeps only their function. Icarus ignores the
# timing checks, whose condition gates still cost a third of the run time, and the delayed pins
# become the pins themselves.
# The flops also switch in the same time step as their clock. Behind a clock tree of zero-delay
# buffers a flop could then take its neighbour's new value, so QN gets a 10 ps delay. Hold on
# the real chains is left to static timing.
sed -E -e '/\/\/ Timing/,/endspecify/d' -e '/^\s*wire delayed_[A-Za-z0-9]+(, delayed_[A-Za-z0-9]+)*;/d' \
  -e 's/delayed_([A-Za-z0-9]+)/\1/g' -e 's/^(\s*)buf \(QN, int_fwire_IQN\);/\1buf #(0.01) (QN, int_fwire_IQN);/' \
  "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" > "$out/seq_cells.v"
if [ "$(grep -c '^\s*buf #(0.01) (QN' "$out/seq_cells.v")" -lt 4 ] || grep -q 'specify\|delayed_' "$out/seq_cells.v"; then
  echo "SCAN-SHIFT FAIL the sequential cell models could not be prepared"
  exit 1
fi
sed '/specify/,/endspecify/d' "$flow_home/platforms/asap7/verilog/fakeram_256x128.v" > "$out/fakeram_256x128.v"

# The kit's cell models are written for the regular Vt, and the other flavours behave alike.
sed -E 's/_ASAP7_75t_(L|SL|SRAM)\b/_ASAP7_75t_R/g' "$netlist" > "$out/netlist.v"

# CHAIN TRACE
trace_status=0
python3 tests/scan/trace_chains.py "$out/netlist.v" "$report" "$out" > "$out/trace.log" 2>&1 || trace_status=$?
grep -E '^SCAN-TRACE FAIL' "$out/trace.log" | head -20 || true
if [ $trace_status -ne 0 ] && [ $trace_status -ne 1 ]; then
  grep -q '^SCAN-TRACE FAIL' "$out/trace.log" || tail -5 "$out/trace.log"
  echo "SCAN-SHIFT FAIL the chain report or netlist could not be read, see $out/trace.log"
  exit 1
fi

# BUILD
if ! iverilog -g2012 -o "$out/sim" -s scan_shift_tb -I "$out" "$out/netlist.v" "$out/fakeram_256x128.v" \
  -l "$out/seq_cells.v" -l "$cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v" \
  -l "$cells/asap7sc7p5t_AO_RVT_TT_201020.v" -l "$cells/asap7sc7p5t_OA_RVT_TT_201020.v" \
  -l "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v" -l "$cells/empty.v" \
  tests/scan/scan_shift_tb.sv > "$out/build.log" 2>&1; then
  grep -v sorry "$out/build.log" | tail -20
  echo "SCAN-SHIFT FAIL build, see $out/build.log"
  exit 1
fi

# SHIFT
# Four simulations run side by side: the fixed patterns and the random stream, each on chains
# 0 to 3 and on chains 4 to 7. Every run shifts all chains, and the chains left out hold zeros,
# which keeps the logic behind them still.
seed=${SCAN_SEED:-1577323530}
runs=(fixed_0f fixed_f0 random_0f random_f0)
pids=()
for run in "${runs[@]}"; do
  flags="+chains=${run#*_} +seed=$seed"
  [ "${run%_*}" = fixed ] || flags="$flags +random"
  timeout "${SCAN_TIMEOUT:-900}" vvp -n "$out/sim" $flags > "$out/$run.log" 2>&1 &
  pids+=($!)
done
sim_status=0
for index in "${!runs[@]}"; do
  run=${runs[$index]}
  run_status=0
  wait "${pids[$index]}" || run_status=$?
  grep -E '^SCAN chain [0-9]+ first mismatch' "$out/$run.log" | sed "s/^/$run: /" || true
  if [ $run_status -ne 0 ]; then
    tail -3 "$out/$run.log"
    echo "SCAN-SHIFT FAIL simulation $run ended with status $run_status (124 is the time-out)"
    sim_status=1
  fi
done
[ $sim_status -eq 0 ] || exit 1

# RESULTS
# A chain passes when the netlist trace matches the report and the shift shows no mismatch.
status=0
passed=0
flops=0
for chain in 0 1 2 3 4 5 6 7; do
  read -r _ clock count trace < <(grep "^$chain " "$out/trace.txt")
  patterns=0
  mismatches=0
  unknown=0
  results=0
  for run in "${runs[@]}"; do
    shift_line=$(grep -E "^SCAN chain $chain clock " "$out/$run.log" || true)
    [ -n "$shift_line" ] || continue
    read -r _ _ _ _ _ _ _ _ run_patterns _ run_mismatches _ run_unknown <<< "$shift_line"
    patterns=$((patterns + run_patterns))
    mismatches=$((mismatches + run_mismatches))
    unknown=$((unknown + run_unknown))
    results=$((results + 1))
  done
  if [ $results -ne 2 ]; then
    echo "FAIL chain $chain clock $clock flops $count has no shift result"
    status=1
    continue
  fi
  line="chain $chain clock $clock flops $count patterns $patterns mismatches $mismatches"
  if [ "$trace" = ok ] && [ "$mismatches" -eq 0 ] && [ "$unknown" -eq 0 ]; then
    echo "PASS $line"
    passed=$((passed + 1))
    flops=$((flops + count))
  else
    reason=""
    [ "$trace" = ok ] || reason=" netlist: $trace"
    [ "$unknown" -eq 0 ] || reason="$reason unknown: $unknown"
    echo "FAIL $line$reason"
    status=1
  fi
done
if grep -q '^global fail' "$out/trace.txt"; then
  status=1
fi

if [ $status -eq 0 ]; then
  echo "SCAN-SHIFT PASS 8 of 8 chains, $flops flops, shift at 100 MHz"
else
  echo "SCAN-SHIFT FAIL $passed of 8 chains pass, see $out"
fi
exit $status
