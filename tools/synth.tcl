# ---------------------------------------------------------------------------
# synth.tcl
# Synthesis of one level at the slow corner
# ---------------------------------------------------------------------------

set top    $::env(SYNTH_TOP)
set out    $::env(SYNTH_OUT)
set libdir $::env(PLATFORM_DIR)/lib/NLDM

set_thread_count $::env(THREADS)

# ===========================================================================
# Libraries
# ===========================================================================

# Every threshold flavour at SS; synthesis mixes them by slack and the count
# is checked afterwards against the 35% SLVT limit.
foreach vt $::env(SYNTH_VTS) {
  read_liberty $libdir/asap7sc7p5t_AO_${vt}VT_SS_nldm_211120.lib.gz
  read_liberty $libdir/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz
  read_liberty $libdir/asap7sc7p5t_OA_${vt}VT_SS_nldm_211120.lib.gz
  read_liberty $libdir/asap7sc7p5t_SIMPLE_${vt}VT_SS_nldm_211120.lib.gz
  read_liberty $libdir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}

# Macros and hardened blocks last, as black boxes with timing
foreach lib $::env(SYNTH_MACRO_LIBS) {
  read_liberty $lib
}

# Thin cells congest the lower metals. DFFHQx4 and the low-active flops have
# no scan twin, and the scan flops themselves come in after the floorplan.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* SDF* ICGx*DC_* DHL* DLL*}

# ===========================================================================
# Sources
# ===========================================================================

set sources {}
set list [open $::env(SYNTH_FILES)]
foreach line [split [read $list] \n] {
  set line [string trim $line]
  if {$line eq "" || [string match "#*" $line] || [string match "//*" $line]} continue
  if {[string match "*/models/*" $line]} continue
  lappend sources $line
}
close $list

set boxes {}
foreach box $::env(SYNTH_BLACKBOXES) {
  lappend boxes -blackbox $box
}
read_rtl -top $top {*}$boxes {*}$sources

# ===========================================================================
# Settings
# ===========================================================================

# Registers keep their names and their polarity, so the sign-off RTL check
# and the equivalence check can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

set_clock_gating -cells $::env(SYNTH_CLOCK_GATE) -min_bits 8

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# ===========================================================================
# Build
# ===========================================================================

synthesize -stages $out/stages

# Clock gates and kept registers need their hints in the equivalence check
write_hints $out/hints

write_netlist -noattr $out/1_synth.v
report_results                > $out/1_synth.results.rpt
report_cell_usage -flat       > $out/1_synth.cells.rpt
report_design_area            > $out/1_synth.area.rpt
report_checks -path_count 20  > $out/1_synth.paths.rpt
