#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# ci.sh : runs the landing checks and counts the results
# ----------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

mkdir -p build/ci
passed=0
failed=0
failures=()

report() {
  local name=$1 status=$2 seconds=$3
  local log=build/ci/$name.log
  echo "=== $name"
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "    passed in $seconds s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "    FAILED in $seconds s, last lines of $log:"
    tail -n 25 "$log" | sed 's/^/    | /'
  fi
}

step() {
  local name=$1
  shift
  local start=$SECONDS
  "$@" >"build/ci/$name.log" 2>&1
  report "$name" $? $((SECONDS - start))
}

# Side-by-side steps report in order once the last of them has ended
background=()

step_in_background() {
  local name=$1
  shift
  rm -f "build/ci/$name.status"
  (
    start=$SECONDS
    "$@" >"build/ci/$name.log" 2>&1
    echo "$? $((SECONDS - start))" >"build/ci/$name.status"
  ) &
  background+=("$name")
}

wait_for_background() {
  local name status seconds
  wait
  for name in "${background[@]}"; do
    status=1
    seconds=0
    if [ -s "build/ci/$name.status" ]; then
      read -r status seconds <"build/ci/$name.status"
    fi
    report "$name" "$status" "$seconds"
  done
  background=()
}

# ============================================================================
# Sources
# ============================================================================
step generated      make check-generated
step model          python3 model/check_model.py
step lint           make lint
step resets         make check-resets
step resets_test    make test-check-resets

# ============================================================================
# Function
# ============================================================================
step signoff_part   signoff run signoff/pce_part.toml --only lock,design,bench,coverage,mutants -j 6

# The top's function checks read only sources, so they run beside the
# partition's placement, which keeps few of its threads busy.
step_in_background signoff_top signoff run signoff/pce_top.toml --only lock,design,bench,coverage,mutants -j 6

# ============================================================================
# Implementation
# ============================================================================
step_in_background place_part make place-part
wait_for_background

step floorplan_part make check-floorplan-part
step early_part     make early-part
step synth_top      make synth-top
step early_top      make early-top

echo "ci: ${passed} passed, ${failed} failed"
if [ "$failed" -ne 0 ]; then
  echo "failed steps: ${failures[*]}"
  exit 1
fi
