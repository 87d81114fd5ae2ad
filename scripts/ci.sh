#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

cores=${CI_CORES:-12}
limit=${CI_STEP_LIMIT:-3600}         # seconds; a step that runs longer has failed
mkdir -p build/ci
results=build/ci/results.txt
: > "$results"

# STEPS
# Every step appends one line to the results, "name passed|FAILED seconds reason", so that
# steps in parallel groups can be counted at the end.
record() {
  echo "$1 $2 $3 ${4:-}" >> "$results"
  echo "--- $1 $2 in $3 s${4:+ ($4)}"
}

step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  local status
  echo "=== $name: $*"
  timeout --kill-after=60 "$limit" "$@" > "$log" 2>&1
  status=$?
  if [ "$status" -eq 0 ]; then
    record "$name" passed $((SECONDS - start))
  elif [ "$status" -eq 124 ]; then
    record "$name" FAILED $((SECONDS - start)) "no result within $limit s"
  else
    record "$name" FAILED $((SECONDS - start)) "exit $status"
  fi
}

# signoff prints its verdict last, and OPEN and PARTIAL exit 0 as well, so the line decides.
signoff_step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  echo "=== $name: signoff $*"
  timeout --kill-after=60 "$limit" signoff "$@" > "$log" 2>&1
  if tail -n 3 "$log" | grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)'; then
    record "$name" passed $((SECONDS - start)) "$(awk '$1 == "N/A" { printf "%sN/A %s", sep, $2; sep = " " }' "$log")"
  else
    record "$name" FAILED $((SECONDS - start)) "no passing verdict"
  fi
}

# A step whose input a failed step should have made is counted as failed, not run.
passed() {
  grep -q "^$1 passed " "$results"
}

needs() {
  local name=$1
  local before=$2
  if passed "$before"; then
    return 0
  fi
  record "$name" FAILED 0 "not run, $before did not pass"
  return 1
}

# FUNCTION
# The bench runs through the top, and each level draws its own mutants. These checks take
# CI_CORES, and the layout runs beside them at the Makefile's thread count.
function_group() {
  step model_selftest make model-test
  signoff_step top_function run signoff/hhd_top.toml -j "$cores" \
    --only "${CI_TOP_CHECKS:-lock,design,bench,coverage,mutants}" --out build/ci/signoff_top_function
  signoff_step slice_function run signoff/hhd_slice.toml -j "$cores" \
    --only "${CI_SLICE_CHECKS:-lock,design,mutants}" --out build/ci/signoff_slice_function
}

# D0'S SLICE THROUGH GLOBAL PLACEMENT, D0'S TOP NETLIST, THE MUTANT PROOFS, THE RAM MODEL'S RUN
# AND D1'S BENCH ON D1'S RTL
layout_group() {
  step slice_flow make ci-flow
  needs slice_floorplan_check slice_flow && step slice_floorplan_check make check-floorplan
  needs slice_equivalence slice_flow && step slice_equivalence make ci-equivalence
  step top_synth make ci-top-synth
  step mutant_proofs make mutant-proofs
  step model_collision make model-collision
  step d1_sources make d1-rtl
  needs d1_function d1_sources && signoff_step d1_function run signoff/hhd_top_d1.toml -j "$cores" \
    --only "${CI_D1_CHECKS:-lock,design,bench}" --out build/ci/signoff_d1_function
}

start=$SECONDS
function_group &
function_pid=$!
layout_group &
layout_pid=$!
wait "$function_pid" "$layout_pid"

# CONSTRAINTS BEFORE ROUTING
# One sign-off run at a time, after the function checks.
if needs slice_early slice_flow; then
  signoff_step slice_early run signoff/hhd_slice_d0.toml --early "${CI_SLICE_EARLY:-build/hhd_slice_d0/3_place/placed.def}" \
    --out build/ci/signoff_slice_early
fi
if needs top_early top_synth; then
  signoff_step top_early run signoff/hhd_top_d0.toml --early "${CI_TOP_EARLY:-build/ci/hhd_top_d0_synth/synth.v}" \
    --out build/ci/signoff_top_early
fi

# COUNT
# A step that left no line (its group died) is a failure as well.
expected="model_selftest model_collision top_function slice_function slice_flow slice_floorplan_check slice_equivalence
  top_synth mutant_proofs d1_sources d1_function slice_early top_early"
passed_count=0
failed_count=0
failures=()
echo
printf '%-24s %-8s %8s\n' step result seconds
for name in $expected; do
  line=$(grep "^$name " "$results" | tail -n 1)
  if [ -z "$line" ]; then
    line="$name FAILED 0 left no result"
  fi
  read -r _ result seconds reason <<< "$line"
  printf '%-24s %-8s %8s %s\n' "$name" "$result" "$seconds" "$reason"
  if [ "$result" = passed ]; then
    passed_count=$((passed_count + 1))
  else
    failed_count=$((failed_count + 1))
    failures+=("$name")
  fi
done
echo "wall time $((SECONDS - start)) s"

for name in "${failures[@]}"; do
  if [ -f "build/ci/$name.log" ]; then
    echo
    echo "last lines of build/ci/$name.log:"
    tail -n 30 "build/ci/$name.log"
  fi
done

echo
if [ "$failed_count" -ne 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "$passed_count passed, $failed_count failed"
[ "$failed_count" -eq 0 ]
