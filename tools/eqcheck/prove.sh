#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# prove.sh
# Equivalence of a level's netlists to its RTL
# ---------------------------------------------------------------------------
set -uo pipefail

if (( $# != 4 )); then
  echo "usage: tools/eqcheck/prove.sh LEVEL OUT SYNTH_DIR LAST_NETLIST" >&2
  exit 2
fi
level=$1
synth_dir=$3
last=$4

rtl_root=${EQ_RTL_ROOT:-.}
rtl_list=$rtl_root/rtl/files.f
boxes=${EQ_BOXES:-}
clocks=${EQ_CLOCKS:-clk}
budget=${EQ_BUDGET:-1800}
threads=${THREADS:-4}
libdir=$PLATFORM_DIR/lib/NLDM

for file in "$rtl_list" "$synth_dir/1_synth.v" "$synth_dir/hints/hints.lec" "$last"; do
  if [[ ! -f $file ]]; then
    echo "prove: FAIL missing $file"
    exit 1
  fi
done

# eqcheck refuses paths through a symbolic link and inputs in its working
# folder, so it runs in the real folder with its inputs one folder below.
mkdir -p "$2"
work=$(realpath "$2")
rm -rf "$work/in"
mkdir -p "$work/in"

# ===========================================================================
# Libraries and sources
# ===========================================================================

libraries=()
for vt in L R SL; do
  libraries+=("$libdir/asap7sc7p5t_AO_${vt}VT_SS_nldm_211120.lib.gz"
              "$libdir/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz"
              "$libdir/asap7sc7p5t_OA_${vt}VT_SS_nldm_211120.lib.gz"
              "$libdir/asap7sc7p5t_SIMPLE_${vt}VT_SS_nldm_211120.lib.gz"
              "$libdir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib")
done
libraries+=("$libdir/fakeram_256x128.lib" "$libdir/fakeregfile_128x64.lib")

# The macro models stay out, as in synthesis
mapfile -t sources < <(sed -e 's://.*::' -e 's:#.*::' -e 's:^ *::' -e 's: *$::' "$rtl_list" |
                       grep -v '/models/' | grep -v '^$' | sed "s:^:$rtl_root/:")

library_options=()
for library in "${libraries[@]}"; do
  library_options+=(--lib "$library")
done
box_options=()
for box in $boxes; do
  box_options+=(--blackbox "$box")
done

yaml_list() {
  local item first=1
  printf '['
  for item in "$@"; do
    (( first )) || printf ', '
    printf "'%s'" "$item"
    first=0
  done
  printf ']'
}

# ===========================================================================
# Inputs
# ===========================================================================

# The layout's netlist is compared in the functional mode. Stitching drives
# its scan outputs from the chains, so they come off a second reference and
# off a copy of that netlist.
for name in ref ref_noscan; do
  remove=()
  [[ $name == ref_noscan ]] && remove=(--remove-port scan_out)
  gatesyn ref --top "$level" "${library_options[@]}" "${box_options[@]}" "${remove[@]}" \
    -o "$work/in/$name.v" --findings "$work/in/$name.findings" "${sources[@]}" > "$work/$name.log" 2>&1
  if [[ $? -ne 0 || ! -s $work/in/$name.v ]]; then
    echo "prove: FAIL the reference was not written, see $work/$name.log"
    exit 1
  fi
done
cp "$synth_dir/1_synth.v" "$work/in/synth.v"
cp -r "$synth_dir/hints" "$work/in/hints"
python3 tools/eqcheck/remove_port.py "$last" "$level" scan_out "$work/in/last.v" || {
  echo "prove: FAIL scan_out could not be taken off $last"
  exit 1
}

# Several clocks need the control rule off, so glitches on clocks and resets
# are left to the clock-domain crossing check.
control_rule=on
[[ $clocks == *" "* ]] && control_rule=off

# ===========================================================================
# Job files
# ===========================================================================

common="verilog_design1_top: '$level'
verilog_design2_top: '$level'
liberty_files: $(yaml_list "${libraries[@]}")
clock: $(yaml_list $clocks)
threads: $threads
budget_wall_s: $budget"

# RTL against the synthesized netlist, with the hints of that run
cat > "$work/synth.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/synth.v', 'in/ref.v.boxes']
$common
mode: replace
golden_x: free
coarse_cells: true
clock_gates: as_enables
control_rule: $control_rule
hints: ['in/hints']
report_json: 'synth.json'
log_file: 'synth.log'
EOF

# RTL against the last netlist of the layout, with scan_en held at 0. The
# scan path adds a reader to every flop output, which the control rule
# takes for a new source of pulses, so the rule is off for this job.
cat > "$work/last.yaml" <<EOF
input_paths:
  - ['in/ref_noscan.v', 'in/ref_noscan.v.boxes']
  - ['in/last.v', 'in/ref_noscan.v.boxes']
$common
mode: replace
golden_x: free
coarse_cells: true
clock_gates: as_enables
constants: {scan_en: 0}
control_rule: off
hints: ['in/hints']
report_json: 'last.json'
log_file: 'last.log'
EOF

# ===========================================================================
# Proofs
# ===========================================================================

# Only exit 0 passes: 1 is a difference, 2 no answer, 3 and above a refusal
failed=0
for job in synth last; do
  (cd "$work" && timeout $((budget + 300)) eqcheck --config $job.yaml > $job.out 2>&1)
  status=$?
  verdict=$(grep -h "Verdict:" "$work/$job.out" | tail -1 | sed 's/.*Verdict: //')
  echo "prove: $level $job: exit $status: ${verdict:-no verdict}"
  (( status == 0 )) || failed=1
done

if (( failed )); then
  echo "prove: $level FAIL"
  exit 1
fi
echo "prove: $level PASS (RTL to $synth_dir/1_synth.v and to $last)"
