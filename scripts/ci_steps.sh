#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# ci_steps.sh
# Runs the integration steps and counts the results
# ---------------------------------------------------------------------------
set -uo pipefail

# The function checks and the layout flow share no files, so they run side
# by side: the simulations take four cores and the layout tools eight.
function_steps=(
  "function     make function"
)

top_last=build/vfu_top/8_eco

layout_steps=(
  "slice-route  make THREADS=8 slice-route"
  "top-route    make THREADS=8 top-route"
  "slack        python3 scripts/check_slack.py signoff/pending build/vfu_slice/8_eco.log $top_last.log"
  "slack-bad    make slack-check-bad"
  "slice-early  make slice-early"
  "top-early    make top-early"
  "floorplan    make check-floorplan"
  "threshold    make count-vt"
  "scan         make scan-shift SCAN_SLICE_NETLIST=build/vfu_slice/8_eco.v SCAN_TOP_NETLIST=$top_last.v"
  "four-state   make four-state"
  "equivalence  make equivalence EQ_SLICE_LAST=build/vfu_slice/8_eco.v EQ_TOP_LAST=$top_last.v"
)

mkdir -p build/ci

# Runs one lane of steps and writes a verdict line for each
run_lane() {
  local lane=$1
  shift
  local step name command start verdict
  for step in "$@"; do
    name=${step%% *}
    command=${step#* }
    command=${command#"${command%%[! ]*}"}
    start=$(date +%s)
    if $command > "build/ci/$name.log" 2>&1; then
      verdict=PASS
    else
      verdict=FAIL
    fi
    echo "$name $verdict $(( $(date +%s) - start )) $command" >> "build/ci/$lane.verdicts"
  done
}

rm -f build/ci/*.verdicts
run_lane function "${function_steps[@]}" &
function_lane=$!
run_lane layout "${layout_steps[@]}"
wait "$function_lane"

# ===========================================================================
# Summary
# ===========================================================================

passed=0
failed=0
for lane in function layout; do
  while read -r name verdict seconds command; do
    echo "=== $name: $command"
    tail -n 15 "build/ci/$name.log"
    echo "=== $name: $verdict after $seconds s"
    if [[ $verdict == PASS ]]; then
      passed=$((passed + 1))
    else
      failed=$((failed + 1))
    fi
  done < "build/ci/$lane.verdicts"
done

expected=$(( ${#function_steps[@]} + ${#layout_steps[@]} ))
if (( passed + failed != expected )); then
  echo "only $((passed + failed)) of $expected steps reported"
  failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
(( failed == 0 ))
