#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# four_state.sh
# Four-state reset simulation of the top in Poppy
# ---------------------------------------------------------------------------
set -uo pipefail

if (( $# < 1 )); then
  echo "usage: tools/four_state.sh OUT [DEFINE ...]" >&2
  exit 2
fi
out=$1
shift
mkdir -p "$out"

defines=()
for define in "$@"; do
  defines+=(-D "$define")
done

# Poppy simulates in four states unless told otherwise, so every register
# and memory word starts at x.
timeout 900 poppy sim -f rtl/files.f -f rtl/models.f tb/vfu_four_state.sv \
  --top vfu_four_state --seed 1 --threads "${THREADS:-4}" "${defines[@]}" > "$out/four_state.log" 2>&1
status=$?
grep -E "^FOUR-STATE|FATAL|error" "$out/four_state.log"

# Only a clean exit with the pass line passes
if (( status != 0 )) || ! grep -q "^FOUR-STATE PASS" "$out/four_state.log"; then
  echo "four_state: FAIL (exit $status, log $out/four_state.log)"
  exit 1
fi
echo "four_state: PASS"
