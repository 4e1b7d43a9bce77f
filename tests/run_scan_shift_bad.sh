#!/usr/bin/env bash
# Usage: tests/run_scan_shift_bad.sh NETLIST CHAIN_REPORT (exits 0 when the scan check fails on both broken netlists)
set -euo pipefail
cd "$(dirname "$0")/.."

netlist=${1:?give the stitched netlist}
report=${2:?give the scan chain report}
for file in "$netlist" "$report"; do
  if [ ! -s "$file" ]; then
    echo "SCAN-SHIFT-BAD FAIL $file is missing or empty"
    exit 1
  fi
done
command -v python3 > /dev/null || { echo "SCAN-SHIFT-BAD FAIL python3 not found"; exit 1; }

out=build/scan/bad
rm -rf "$out"
mkdir -p "$out/swap" "$out/invert"

# BROKEN NETLISTS
# Chain 3 is broken in the middle. The swap keeps length and polarity, so only the netlist
# trace can see it. The inverter keeps the order, so only the shift can see it.
for mode in swap invert; do
  if ! python3 tests/scan/mutate_netlist.py $mode "$netlist" "$report" "$out/$mode/netlist.v" > "$out/$mode.change"; then
    echo "SCAN-SHIFT-BAD FAIL the $mode netlist could not be made"
    exit 1
  fi
  if cmp -s "$netlist" "$out/$mode/netlist.v"; then
    echo "SCAN-SHIFT-BAD FAIL the $mode netlist is unchanged"
    exit 1
  fi
done

# CHECKS
# One run after the other, because each already uses four simulations.
status=0
for mode in swap invert; do
  run_status=0
  tests/run_scan_shift.sh "$out/$mode/netlist.v" "$report" > "$out/$mode.log" 2>&1 || run_status=$?
  echo "$mode: $(cat "$out/$mode.change")"
  sed "s/^/$mode: /" "$out/$mode.log"

  # The run must fail on chain 3 for the expected reason and pass the seven others.
  if [ $run_status -eq 0 ]; then
    echo "SCAN-SHIFT-BAD FAIL the check passed the $mode netlist"
    status=1
    continue
  fi
  if [ $mode = swap ]; then
    expected='^FAIL chain 3 .* netlist: stage [0-9]+ is '
  else
    expected='^FAIL chain 3 .* mismatches [1-9][0-9]*$'
  fi
  if ! grep -Eq "$expected" "$out/$mode.log" || [ "$(grep -c '^PASS chain' "$out/$mode.log")" -ne 7 ]; then
    echo "SCAN-SHIFT-BAD FAIL the check failed on the $mode netlist, but not only on chain 3 for the expected reason"
    status=1
  fi
done

if [ $status -eq 0 ]; then
  echo "SCAN-SHIFT-BAD PASS the check fails on the swapped and on the inverted chain"
fi
exit $status
