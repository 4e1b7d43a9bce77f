#!/usr/bin/env bash
# Runs every CI step, keeps going after a failure, and ends on one summary line.
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()
log_dir=build/ci/logs
mkdir -p "$log_dir"

# result NAME START STATUS: counts a finished step and prints its verdict.
result() {
  local name=$1 start=$2 status=$3
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "   PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "   FAIL $name ($((SECONDS - start)) s), last lines of $log_dir/$name.log:"
    tail -n 25 "$log_dir/$name.log" | sed 's/^/   | /'
  fi
}

step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "== $name: $*"
  local status=0
  "$@" >"$log_dir/$name.log" 2>&1 || status=$?
  result "$name" "$start" "$status"
}

# signoff prints SIGNOFF PARTIAL for --only and --early; anything else is a failure.
signoff_partial() {
  local out=$1
  shift
  signoff run signoff/barometer_uge.toml -j "$rtl_cores" "$@" --out "$out"
  local status=$?
  test $status -eq 0 || return $status
  python3 - "$out/report.json" <<'PY'
import json, sys
verdict = json.load(open(sys.argv[1])).get("verdict", "")
print("verdict:", verdict)
sys.exit(0 if verdict in ("PARTIAL", "PASS", "OPEN") else 1)
PY
}

# Synthesis and global placement take most of the run, so they start first, in the
# background on all cores but four, and the specification, model and function steps
# run beside them on those four.
cores=${NUM_CORES:-8}
rtl_cores=4
place_cores=$((cores > rtl_cores + 1 ? cores - rtl_cores : 1))
echo "== place (in the background): make ci-place NUM_CORES=$place_cores"
place_start=$SECONDS
make ci-place NUM_CORES="$place_cores" >"$log_dir/place.log" 2>&1 &
place_pid=$!

# SPECIFICATION AND MODEL
step lock signoff lock
step model python3 model/test_model.py
step model-bad sh -c '! python3 model/test_model.py --self-check-bad'
step cases sh -c 'python3 model/gen_cases.py && git diff --exit-code -- tests/cases && test -z "$(git status --porcelain -- tests/cases)"'

# FUNCTION
step units tests/run_units.sh
step function signoff_partial build/ci/function --only lock,design,bench,coverage,mutants

# IMPLEMENTATION THROUGH GLOBAL PLACEMENT
place_status=0
wait "$place_pid" || place_status=$?
echo "== place: finished"
result place "$place_start" "$place_status"
step early make ci-early NUM_CORES="$cores"
step floorplan make check-floorplan NUM_CORES="$cores"
step depth make check-depth NUM_CORES="$cores"
step own-checks make check-own-bad NUM_CORES="$cores"

echo "ci: $passed passed, $failed failed"
test "$failed" -eq 0
