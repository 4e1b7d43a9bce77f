#!/usr/bin/env bash
# Usage: tests/run_xcheck_bad.sh (exits 0 when the reset check catches a grp_valid without reset)
set -euo pipefail
cd "$(dirname "$0")/.."

out=build/xcheck/bad
flow_home=${FLOW_HOME:-/opt/orfs/flow}
export TMPDIR=/tmp
for tool in make yosys iverilog vvp; do
  command -v $tool > /dev/null || { echo "XCHECK-BAD FAIL $tool not found"; exit 1; }
done
if [ ! -f "$flow_home/Makefile" ]; then
  echo "XCHECK-BAD FAIL no flow Makefile in $flow_home"
  exit 1
fi
rm -rf "$out"
mkdir -p "$out/original" "$out/mutant"

# RTL COPIES
cp rtl/*.sv "$out/original/"
cp rtl/*.sv "$out/mutant/"
sed -i '/if (!rst_n) begin/,/end else begin/{/^ *grp_valid_q *<= *1.b0;$/d}' "$out/mutant/group_former.sv"
if [ "$(diff "$out/original/group_former.sv" "$out/mutant/group_former.sv" | grep -c '^<')" -ne 1 ]; then
  echo "XCHECK-BAD FAIL the grp_valid_q reset line was not found exactly once"
  exit 1
fi

# SYNTHESIS
# Both copies go through the flow's own synthesis steps and settings, because four-state
# results depend on how the reset logic is mapped. A plain synth and abc run merged the
# zero-fill reset of fill_address_q[6] into its increment, which left a D input of NOR(q, ~q)
# in reset that the gates resolve to 0 and the simulation does not.
work=$PWD/$out/flow
synthesize() {
  local variant=$1
  local dir=$PWD/$out/$variant
  local files="$dir/uge_pkg.sv $(ls "$dir"/*.sv | grep -v '/uge_pkg.sv$' | tr '\n' ' ')"
  # The flow's make must not inherit the calling make's flags and variables.
  env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL -u MAKEOVERRIDES \
    make --no-print-directory -C "$flow_home" DESIGN_CONFIG="$PWD/flow/config.mk" \
    WORK_HOME="$work" FLOW_VARIANT=$variant NUM_CORES=1 DONT_USE_CELLS='$(SCAN_DONT_USE_CELLS)' \
    VERILOG_FILES="$files" do-yosys-canonicalize do-yosys > "$dir/synth.log" 2>&1
  test -s "$work/results/asap7/barometer_uge/$variant/1_2_yosys.v"
}

synthesize original &
original_synth=$!
synthesize mutant &
mutant_synth=$!
wait $original_synth || { echo "XCHECK-BAD FAIL synthesis of the original, see $out/original/synth.log"; exit 1; }
wait $mutant_synth || { echo "XCHECK-BAD FAIL synthesis of the mutant, see $out/mutant/synth.log"; exit 1; }

# CHECKS
original_status=0
mutant_status=0
tests/run_xcheck.sh "$work/results/asap7/barometer_uge/original/1_2_yosys.v" > "$out/original.log" 2>&1 &
original_run=$!
tests/run_xcheck.sh "$work/results/asap7/barometer_uge/mutant/1_2_yosys.v" > "$out/mutant.log" 2>&1 &
mutant_run=$!
wait $original_run || original_status=$?
wait $mutant_run || mutant_status=$?
sed 's/^/original: /' "$out/original.log"
sed 's/^/mutant: /' "$out/mutant.log" | head -5

if [ $original_status -ne 0 ]; then
  echo "XCHECK-BAD FAIL the check fails on the unchanged RTL"
  exit 1
fi
if [ $mutant_status -eq 0 ] || ! grep -q '^XCHECK FAIL .*grp_valid=x' "$out/mutant.log"; then
  echo "XCHECK-BAD FAIL the check did not find the unknown grp_valid"
  exit 1
fi
echo "XCHECK-BAD PASS the check fails on the netlist without the grp_valid reset"
