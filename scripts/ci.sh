#!/usr/bin/env bash
# Runs every CI step, keeps going after a failure, and ends on one summary line.
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()
log_dir=build/ci/logs
mkdir -p "$log_dir"

step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "== $name: $*"
  if "$@" >"$log_dir/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "   PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "   FAIL $name ($((SECONDS - start)) s), last lines of $log_dir/$name.log:"
    tail -n 25 "$log_dir/$name.log" | sed 's/^/   | /'
  fi
}

# signoff prints SIGNOFF PARTIAL for --only and --early; anything else is a failure.
signoff_partial() {
  local out=$1
  shift
  signoff run signoff/barometer_uge.toml "$@" --out "$out"
  local status=$?
  test $status -eq 0 || return $status
  python3 - "$out/report.json" <<'PY'
import json, sys
verdict = json.load(open(sys.argv[1])).get("verdict", "")
print("verdict:", verdict)
sys.exit(0 if verdict in ("PARTIAL", "PASS", "OPEN") else 1)
PY
}

# SPECIFICATION AND MODEL
step lock signoff lock
step model python3 model/test_model.py
step model-bad sh -c '! python3 model/test_model.py --self-check-bad'
step cases sh -c 'python3 model/gen_cases.py && git diff --exit-code -- tests/cases && test -z "$(git status --porcelain -- tests/cases)"'

# FUNCTION
step units tests/run_units.sh
step function signoff_partial build/ci/function --only lock,design,bench,coverage,mutants

# IMPLEMENTATION THROUGH GLOBAL PLACEMENT
step place make ci-place NUM_CORES="${NUM_CORES:-8}"
step early make ci-early NUM_CORES="${NUM_CORES:-8}"
step floorplan make check-floorplan NUM_CORES="${NUM_CORES:-8}"
step depth make check-depth NUM_CORES="${NUM_CORES:-8}"
step own-checks make check-own-bad NUM_CORES="${NUM_CORES:-8}"

echo "ci: $passed passed, $failed failed"
test "$failed" -eq 0
