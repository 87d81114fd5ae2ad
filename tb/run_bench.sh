#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

which=${1:-both}
shift $(( $# > 0 ? 1 : 0 ))
case "$which" in
  verilator|four-state|both) ;;
  *) echo "usage: tb/run_bench.sh [verilator|four-state|both] [run number...]"; exit 2 ;;
esac
design=${DESIGN:-designs/hhd_top.json}
out=build/bench
mkdir -p "$out"

# RUNS AND CLOCK FROM THE DESIGN DESCRIPTION
mapfile -t runs < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' "$design")
period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$design")
picked=("$@")
if [ ${#picked[@]} -eq 0 ]; then
  picked=($(seq 0 $(( ${#runs[@]} - 1 ))))
fi

passed=0
failed=0

# A run passes as sign-off judges it: no failure line or simulator error, and BENCH PASS last.
judge() {
  local log=$1 code=$2
  if [ "$code" -ne 0 ] || grep -q "BENCH FAIL\|%Error\|%Fatal" "$log"; then
    return 1
  fi
  [ "$(grep -v '^- \|^FIGURE \|^ *$' "$log" | sed -n '/BENCH PASS/,$p' | tail -1)" = "BENCH PASS" ]
}

record() {
  local simulator=$1 run=$2 log=$3 code=$4 seconds=$5
  if judge "$log" "$code"; then
    passed=$((passed + 1))
    printf '%-11s %-44s pass  %6s s\n' "$simulator" "$run" "$seconds"
  else
    failed=$((failed + 1))
    printf '%-11s %-44s FAIL  %6s s  %s\n' "$simulator" "$run" "$seconds" \
      "$(grep -m1 'BENCH FAIL\|%Error' "$log" | cut -c1-160)"
  fi
}

# VERILATOR, BUILT AS SIGN-OFF BUILDS IT
if [ "$which" = verilator ] || [ "$which" = both ]; then
  rm -rf "$out/verilator"
  if verilator --cc --main --exe --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
       -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY --top-module hhd_tb -o bench \
       --x-initial unique --x-assign unique -Mdir "$out/verilator" -f tb/bench.f > "$out/verilator.build.log" 2>&1 &&
     make -s -C "$out/verilator" -f Vhhd_tb.mk -j 4 OPT_FAST=-O1 OPT_GLOBAL=-O1 >> "$out/verilator.build.log" 2>&1; then
    total=0
    for index in "${picked[@]}"; do
      run=${runs[$index]}
      log="$out/verilator.run$index.log"
      # shellcheck disable=SC2086
      "$out/verilator/bench" +verilator+seed+1 $run +period_ns="$period" > "$log" 2>&1
      code=$?
      seconds=$(sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1/p' "$log" | tail -1)
      seconds=${seconds:-0}
      total=$(python3 -c "print(round($total + $seconds, 2))")
      record verilator "$run" "$log" "$code" "$seconds"
    done
    echo "verilator: $total s of processor time in all"
  else
    failed=$((failed + 1))
    echo "verilator: the bench does not build, see $out/verilator.build.log"
  fi
fi

# FOUR-STATE SIMULATOR
# Its command line stands in tools/tools.mk as FOUR_STATE_BENCH; the plusargs are appended.
if [ "$which" = four-state ] || [ "$which" = both ]; then
  command=${FOUR_STATE_BENCH:-$(printf 'show:\n\t@echo $(FOUR_STATE_BENCH)\n' | make -s -f tools/tools.mk -f - show 2>/dev/null)}
  if [ -z "$command" ]; then
    failed=$((failed + 1))
    echo "four-state: FOUR_STATE_BENCH is set neither in the environment nor in tools/tools.mk"
  else
    for index in "${picked[@]}"; do
      run=${runs[$index]}
      log="$out/four-state.run$index.log"
      start=$(date +%s.%N)
      # shellcheck disable=SC2086
      $command $run +period_ns="$period" > "$log" 2>&1
      code=$?
      seconds=$(python3 -c "print(round($(date +%s.%N) - $start, 2))")
      record four-state "$run" "$log" "$code" "$seconds"
    done
  fi
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
