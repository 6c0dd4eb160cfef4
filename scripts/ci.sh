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

step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  echo "=== $name"
  if "$@" >"$log" 2>&1; then
    passed=$((passed + 1))
    echo "    passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "    FAILED in $((SECONDS - start)) s, last lines of $log:"
    tail -n 25 "$log" | sed 's/^/    | /'
  fi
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
step signoff_top    signoff run signoff/pce_top.toml --only lock,design,bench,coverage,mutants -j 6

# ============================================================================
# Implementation
# ============================================================================
step place_part     make place-part
step floorplan_part make check-floorplan-part
step early_part     make early-part
step synth_top      make synth-top
step early_top      make early-top

echo "ci: ${passed} passed, ${failed} failed"
if [ "$failed" -ne 0 ]; then
  echo "failed steps: ${failures[*]}"
  exit 1
fi
