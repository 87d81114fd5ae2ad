#!/usr/bin/env bash
# Runs every CI step, keeps going after a failure, and ends with a pass/fail count.
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()
mkdir -p build/ci

step() {
  local name="$1"
  shift
  local log="build/ci/$name.log"
  local start=$SECONDS
  echo "=== $name: $*"
  if "$@" >"$log" 2>&1; then
    passed=$((passed + 1))
    echo "--- $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "--- $name FAILED in $((SECONDS - start)) s; last lines of $log:"
    tail -n 30 "$log"
  fi
}

verdict() {
  # signoff prints its verdict last; OPEN and PARTIAL exit 0 as well, so read the line.
  local log="$1"
  tail -n 3 "$log" | grep -Eq 'SIGNOFF (PASS|OPEN|PARTIAL)'
}

signoff_step() {
  local name="$1"
  shift
  step "$name" signoff "$@"
  if [ -f "build/ci/$name.log" ] && ! verdict "build/ci/$name.log"; then
    if [ "${failures[${#failures[@]}-1]:-}" != "$name" ]; then
      passed=$((passed - 1))
      failed=$((failed + 1))
      failures+=("$name")
      echo "--- $name: no passing verdict"
    fi
  fi
}

# MODEL
step model_selftest make model-test

# FUNCTION
# The bench runs through the top; each level draws its own mutants.
signoff_step top_function run signoff/hhd_top.toml -j "${CI_CORES:-12}" --only "${CI_TOP_CHECKS:-lock,design,bench,coverage,mutants}" --out build/ci/signoff_top_function
signoff_step slice_function run signoff/hhd_slice.toml -j "${CI_CORES:-12}" --only "${CI_SLICE_CHECKS:-lock,design,mutants}" --out build/ci/signoff_slice_function

# SLICE FLOW THROUGH GLOBAL PLACEMENT
step slice_flow make ci-flow
step slice_floorplan_check make check-floorplan
step slice_equivalence make ci-equivalence

# CONSTRAINTS BEFORE ROUTING
signoff_step slice_early run signoff/hhd_slice.toml --early "${CI_SLICE_EARLY:-build/hhd_slice/3_place/placed.def}" --out build/ci/signoff_slice_early
step top_synth make ci-top-synth
signoff_step top_early run signoff/hhd_top.toml --early "${CI_TOP_EARLY:-build/ci/hhd_top_synth/synth.v}" --out build/ci/signoff_top_early

echo
if [ "$failed" -ne 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
