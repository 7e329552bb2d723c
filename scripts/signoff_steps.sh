#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# signoff_steps.sh
# Builds both revisions and runs every sign-off step
# ---------------------------------------------------------------------------
set -uo pipefail

threads=${THREADS:-8}
flags=${SIGNOFF_FLAGS:-}
check_threads=${CHECK_THREADS:-4}
log=build/signoff/steps
mkdir -p "$log"
rm -f "$log"/*.verdicts

a_slice=build/vfu_slice
a_top=build/vfu_top
b_slice=build/revb/vfu_slice
b_top=build/revb/vfu_top

# ===========================================================================
# Steps
# ===========================================================================

# Revision B's layout starts from revision A's final netlists and placement,
# so the layouts are built in order, each at a fixed thread count.
build_steps=(
  "build-a         make THREADS=$threads slice-gds slice-views top-gds"
  "build-b         make REVISION=b THREADS=$threads slice-gds slice-views top-gds"
)

# One whole sign-off run at a time, each in its own folder. The top's
# levels check reads the report of its revision's slice.
signoff_steps=(
  "signoff-slice   signoff run signoff/vfu_slice.toml --out build/signoff/vfu_slice $flags"
  "signoff-top     signoff run signoff/vfu_top.toml --out build/signoff/vfu_top $flags"
  "signoff-slice-b signoff run signoff/vfu_slice_revb.toml --out build/signoff/vfu_slice_revb $flags"
  "signoff-top-b   signoff run signoff/vfu_top_revb.toml --out build/signoff/vfu_top_revb $flags"
  "ir-a            make ir-budget"
  "ir-b            make REVISION=b ir-budget"
)

# The project's checks share the cores left over by the sign-off runs
check_steps=(
  "floorplan       make check-floorplan"
  "floorplan-b     make REVISION=b check-floorplan"
  "threshold       make count-vt"
  "threshold-b     make REVISION=b count-vt"
  "pins            make compare-pins"
  "scan            make scan-shift CHECK_THREADS=$check_threads SCAN_SLICE_NETLIST=$a_slice/9_final.v SCAN_TOP_NETLIST=$a_top/9_final.v"
  "scan-b          make REVISION=b scan-shift CHECK_THREADS=$check_threads CHECKS=build/checks/revb SCAN_SLICE_NETLIST=$b_slice/9_final.v SCAN_TOP_NETLIST=$b_top/9_final.v"
  "four-state      make four-state CHECK_THREADS=$check_threads"
  "equivalence     make equivalence CHECK_THREADS=$check_threads EQ_SLICE_LAST=$a_slice/9_final.v EQ_TOP_LAST=$a_top/9_final.v"
  "equivalence-b   make REVISION=b equivalence CHECK_THREADS=$check_threads CHECKS=build/checks/revb EQ_SLICE_SYNTH=$a_slice EQ_TOP_SYNTH=$a_top EQ_SLICE_LAST=$b_slice/9_final.v EQ_TOP_LAST=$b_top/9_final.v"
  "flat-timing     make flat-timing CHECK_THREADS=$check_threads"
  "flat-timing-b   make REVISION=b flat-timing CHECK_THREADS=$check_threads CHECKS=build/checks/revb"
  "clock-skew      make clock-skew"
  "clock-skew-b    make REVISION=b clock-skew"
  "handoff         make handoff handoff-check"
  "handoff-b       make REVISION=b handoff handoff-check"
)

# ===========================================================================
# Lanes
# ===========================================================================

# Runs one lane of steps in order and writes a verdict line for each
run_lane() {
  local lane=$1
  shift
  local step name command start verdict
  for step in "$@"; do
    name=${step%% *}
    command=${step#* }
    command=${command#"${command%%[! ]*}"}
    start=$(date +%s)
    if $command > "$log/$name.log" 2>&1; then
      verdict=PASS
    else
      verdict=FAIL
    fi
    echo "$name $verdict $(( $(date +%s) - start )) $command" >> "$log/$lane.verdicts"
    echo "$verdict  $name ($(( $(date +%s) - start )) s)"
  done
}

run_lane build "${build_steps[@]}"
if grep -q " FAIL " "$log/build.verdicts"; then
  echo "FAIL  the layouts did not build, so no sign-off step ran"
  exit 1
fi

run_lane signoff "${signoff_steps[@]}" &
signoff_lane=$!
run_lane checks "${check_steps[@]}"
wait "$signoff_lane"

# ===========================================================================
# Verdict
# ===========================================================================

expected=$(( ${#build_steps[@]} + ${#signoff_steps[@]} + ${#check_steps[@]} ))
reported=$(cat "$log"/*.verdicts | wc -l)
failed=$(cat "$log"/*.verdicts | grep -c " FAIL ")
if (( reported != expected )); then
  echo "FAIL  only $reported of $expected steps reported"
  exit 1
fi
if (( failed > 0 )); then
  echo "FAIL  $failed of $expected steps failed (logs in $log)"
  exit 1
fi
echo "PASS  all $expected steps"
