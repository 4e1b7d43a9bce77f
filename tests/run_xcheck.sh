#!/usr/bin/env bash
# Usage: tests/run_xcheck.sh NETLIST
set -euo pipefail
cd "$(dirname "$0")/.."

netlist=${1:?give the synthesized netlist}
if [ ! -s "$netlist" ]; then
  echo "XCHECK FAIL netlist $netlist is missing or empty"
  exit 1
fi
for tool in iverilog vvp; do
  command -v $tool > /dev/null || { echo "XCHECK FAIL $tool not found"; exit 1; }
done

out=build/xcheck/$(basename "$(dirname "$netlist")")_$(basename "$netlist" .v)
rm -rf "$out"
mkdir -p "$out"
flow_home=${FLOW_HOME:-/opt/orfs/flow}
cells=$flow_home/platforms/asap7/verilog/stdcell

# MODELS
# The kit's SRAM model ORs each write into the old word, so the run uses a copy that writes.
sed -e "s/<= *(wd_in) *| *(mem\[addr_in\]);/<= wd_in;/" -e "/specify/,/endspecify/d" \
  "$flow_home/platforms/asap7/verilog/fakeram_256x128.v" > "$out/fakeram_256x128.v"
grep -q '<= wd_in;' "$out/fakeram_256x128.v"

# The kit's cell models are written for the regular Vt, and the other flavours behave alike.
sed -E 's/_ASAP7_75t_(L|SL|SRAM)\b/_ASAP7_75t_R/g' "$netlist" > "$out/netlist.v"

# POWER-UP VALUES
# The lane accumulators have no reset, because the first sum of every pass loads them. After
# synthesis that load is merged into the adder, and an unknown accumulator bit reaches its own
# next value on several paths that four-state simulation cannot cancel, so the X would outlive
# every pass although the gates clear it. Their inputs are held at zero while the core reset is
# asserted, and they take that value only if the lane clock gate is open in reset.
# The square register of the orthogonality compare has no reset either, because step 4 of every
# compare loads it before it is read. Synthesis can merge that load into the step-5 adder in the
# same way (square_q[1] in the netlists of R19), so its inputs are held at zero in reset too. It
# is clocked by core_clk without a gate, so it always takes that value.
awk -v quote="'" '
  /^ *S?DF[FH][A-Za-z0-9_]* / { instance = $2; data = ""; output = ""; next }
  instance != "" && /^ *\.D\(/ { data = $0; sub(/^[^(]*\(/, "", data); sub(/\),? *$/, "", data) }
  instance != "" && /^ *\.QN?\(/ { output = $0 }
  instance != "" && /\);/ {
    if ((instance output) ~ /u_corr_lane\.acc_(re|im)_q|u_orth_norm\.square_q/ && data !~ /^[0-9]/)
      print "    force dut." data " = 1" quote "b0;"
    instance = ""
  }' "$out/netlist.v" > "$out/accumulators.txt"
{
  echo "  initial begin"
  cat "$out/accumulators.txt"
  echo "    wait (core_rst_n === 1'b1);"
  sed 's/force \(.*\) = .*;/release \1;/' "$out/accumulators.txt"
  echo "  end"
} > "$out/power_up.svh"
echo "XCHECK power-up value on $(wc -l < "$out/accumulators.txt") accumulator and square flip-flops"

# BUILD
if ! iverilog -g2012 -o "$out/sim" -s reset_xcheck_tb -I "$out" "$out/netlist.v" "$out/fakeram_256x128.v" \
  -l "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" -l "$cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v" \
  -l "$cells/asap7sc7p5t_AO_RVT_TT_201020.v" -l "$cells/asap7sc7p5t_OA_RVT_TT_201020.v" \
  -l "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v" \
  tests/xcheck/reset_xcheck_tb.sv > "$out/build.log" 2>&1; then
  grep -v sorry "$out/build.log" | tail -20
  echo "XCHECK FAIL build, see $out/build.log"
  exit 1
fi

# RUN
# A passing run takes about four minutes.
status=0
timeout 1800 vvp -n "$out/sim" > "$out/run.log" 2>&1 || status=$?
grep -E '^XCHECK' "$out/run.log" | head -20 || true
if [ $status -ne 0 ]; then
  tail -5 "$out/run.log"
  echo "XCHECK FAIL simulator exit status $status, see $out/run.log"
  exit 1
fi
if grep -q '^XCHECK FAIL' "$out/run.log"; then
  exit 1
fi
if [ "$(grep -c '^XCHECK PASS' "$out/run.log")" -ne 1 ]; then
  echo "XCHECK FAIL the run ended without a result, see $out/run.log"
  exit 1
fi
