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

# Synthesis and global placement are the long pole, about 18 minutes on their
# own and mostly serial. Run beside them, the specification, model and function
# steps slowed them by 25%, at normal priority on four signoff jobs and at the
# lowest priority on two alike (CI of 45c3b42: synthesis 4:55 against 3:37), so the
# steps run one after another, and only the checks on the placed database, which
# read it and write their own logs, run side by side.
cores=${NUM_CORES:-8}
rtl_cores=$cores

# SPECIFICATION AND MODEL
step lock signoff lock
step model python3 model/test_model.py
step model-bad sh -c '! python3 model/test_model.py --self-check-bad'
step cases sh -c 'python3 model/gen_cases.py && git diff --exit-code -- tests/cases && test -z "$(git status --porcelain -- tests/cases)"'

# FUNCTION
step units tests/run_units.sh
step function signoff_partial build/ci/function --only lock,design,bench,coverage,mutants

# IMPLEMENTATION THROUGH GLOBAL PLACEMENT
step place make ci-place NUM_CORES="$cores"

# The checks on the placed database read it and write their own logs, so they
# run side by side.
declare -A tail_pid tail_start
for name in early floorplan depth own-checks; do
  case $name in
    early) target=ci-early ;;
    floorplan) target=check-floorplan ;;
    depth) target=check-depth ;;
    own-checks) target=check-own-bad ;;
  esac
  echo "== $name (side by side): make $target NUM_CORES=$cores"
  tail_start[$name]=$SECONDS
  {
    status=0
    make "$target" NUM_CORES="$cores" >"$log_dir/$name.log" 2>&1 || status=$?
    echo $SECONDS >"$log_dir/$name.end"
    exit $status
  } &
  tail_pid[$name]=$!
done
for name in early floorplan depth own-checks; do
  tail_status=0
  wait "${tail_pid[$name]}" || tail_status=$?
  # Each step's time runs to its own end, not to the wait.
  end=$(cat "$log_dir/$name.end" 2>/dev/null || echo $SECONDS)
  result "$name" "$((tail_start[$name] + SECONDS - end))" "$tail_status"
done

echo "ci: $passed passed, $failed failed"
test "$failed" -eq 0
