#!/usr/bin/env bash
# Usage: tests/run_xcheck_bad.sh (exits 0 when the reset check catches a grp_valid without reset)
set -euo pipefail
cd "$(dirname "$0")/.."

out=build/xcheck/bad
flow_home=${FLOW_HOME:-/opt/orfs/flow}
nldm=$flow_home/platforms/asap7/lib/NLDM
export TMPDIR=/tmp
for tool in yosys iverilog vvp; do
  command -v $tool > /dev/null || { echo "XCHECK-BAD FAIL $tool not found"; exit 1; }
done
rm -rf "$out"
mkdir -p "$out/lib" "$out/original" "$out/mutant"

# LIBERTY
# abc reads plain files, so the compressed libraries are unpacked into the build folder.
cp "$nldm/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib" "$out/lib/SEQ.lib"
for group in AO OA SIMPLE INVBUF; do
  zcat "$nldm"/asap7sc7p5t_${group}_RVT_TT_nldm_2*.lib.gz > "$out/lib/$group.lib"
done

# RTL COPIES
cp rtl/*.sv "$out/original/"
cp rtl/*.sv "$out/mutant/"
sed -i '/if (!rst_n) begin/,/end else begin/{/^ *grp_valid_q *<= *1.b0;$/d}' "$out/mutant/group_former.sv"
if [ "$(diff "$out/original/group_former.sv" "$out/mutant/group_former.sv" | grep -c '^<')" -ne 1 ]; then
  echo "XCHECK-BAD FAIL the grp_valid_q reset line was not found exactly once"
  exit 1
fi

# SYNTHESIS
synthesize() {
  local dir=$1
  local files="$dir/uge_pkg.sv $(ls "$dir"/*.sv | grep -v '/uge_pkg.sv$' | tr '\n' ' ')"
  local cells="-liberty $out/lib/AO.lib -liberty $out/lib/OA.lib -liberty $out/lib/SIMPLE.lib -liberty $out/lib/INVBUF.lib"
  yosys -q -l "$dir/synth.log" -p "
    read_liberty -lib $out/lib/SEQ.lib
    read_liberty -lib $nldm/fakeram_256x128.lib
    read_slang $files --top barometer_uge
    hierarchy -top barometer_uge
    synth -top barometer_uge -flatten
    dfflibmap -liberty $out/lib/SEQ.lib
    abc $cells
    opt_clean
    write_verilog -noattr $dir/netlist.v" > /dev/null
}

synthesize "$out/original" &
original_synth=$!
synthesize "$out/mutant" &
mutant_synth=$!
wait $original_synth || { echo "XCHECK-BAD FAIL synthesis of the original, see $out/original/synth.log"; exit 1; }
wait $mutant_synth || { echo "XCHECK-BAD FAIL synthesis of the mutant, see $out/mutant/synth.log"; exit 1; }

# CHECKS
original_status=0
mutant_status=0
tests/run_xcheck.sh "$out/original/netlist.v" > "$out/original.log" 2>&1 &
original_run=$!
tests/run_xcheck.sh "$out/mutant/netlist.v" > "$out/mutant.log" 2>&1 &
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
