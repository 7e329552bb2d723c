#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# ci_steps.sh
# Runs the integration steps and counts the results
# ---------------------------------------------------------------------------
set -uo pipefail

steps=(
  "function     make function"
  "place        make place"
  "slice-early  make slice-early"
  "top-early    make top-early"
  "floorplan    make check-floorplan"
  "threshold    make count-vt"
)

passed=0
failed=0
mkdir -p build/ci
for step in "${steps[@]}"; do
  name=${step%% *}
  command=${step#* }
  command=${command#"${command%%[! ]*}"}
  echo "=== $name: $command"
  start=$(date +%s)
  if $command > "build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    verdict=PASS
  else
    failed=$((failed + 1))
    verdict=FAIL
  fi
  tail -n 15 "build/ci/$name.log"
  echo "=== $name: $verdict after $(( $(date +%s) - start )) s"
done

echo "$passed passed, $failed failed"
(( failed == 0 ))
