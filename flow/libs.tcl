# ---------------------------------------------------------------------------
# libs.tcl
# Technology, cell and macro views at each corner
# ---------------------------------------------------------------------------

set level    $::env(LEVEL)
set results  $::env(RESULTS)
set platform $::env(PLATFORM_DIR)
set vts      {L R SL}

# The flow runs at the slow corner up to placement, and from the clock tree on
# at SS and FF together, so that hold is repaired at FF. The slice's timing
# views are written at SS, TT and FF, one corner a session.
set corner   [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set corners  [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : $corner}]

# Revision B is the same netlist on a die whose north strip is taken away
set revision [expr {[info exists ::env(REVISION)] ? $::env(REVISION) : "a"}]

set_thread_count $::env(THREADS)

# Level hooks: flow/LEVEL.STEP.tcl, sourced where a stage names STEP. The
# result tells whether the level has the hook, so a stage can run its own
# step in its place.
proc level_hook {step} {
  set script flow/$::level.$step.tcl
  if {![file exists $script]} {
    return 0
  }
  uplevel #0 [list source $script]
  return 1
}

# Settings that only one layout tool takes stand in the folder that the
# make include names in TOOL_HOOKS, one file per stage and level. A flow
# run by another tool runs without them. Each stage that repairs also
# sources the step revision_a or revision_b, for settings of one revision.
proc tool_hook {step} {
  if {![info exists ::env(TOOL_HOOKS)] || $::env(TOOL_HOOKS) eq ""} {
    return 0
  }
  set script $::env(TOOL_HOOKS)/$::level.$step.tcl
  if {![file exists $script]} {
    return 0
  }
  uplevel #0 [list source $script]
  return 1
}

# ===========================================================================
# Physical views
# ===========================================================================

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vts {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeregfile_128x64.lef

# The top places the slice by its abstract and times it by its own view
if {$level eq "vfu_top"} {
  read_lef $::env(SLICE_LEF)
}

# ===========================================================================
# Timing views
# ===========================================================================

if {[llength $corners] > 1} {
  define_corners {*}$corners
}

foreach view_corner $corners {
  set scope [expr {[llength $corners] > 1 ? [list -corner $view_corner] : {}}]
  foreach vt $vts {
    read_liberty {*}$scope $platform/lib/NLDM/asap7sc7p5t_AO_${vt}VT_${view_corner}_nldm_211120.lib.gz
    read_liberty {*}$scope $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}VT_${view_corner}_nldm_220122.lib.gz
    read_liberty {*}$scope $platform/lib/NLDM/asap7sc7p5t_OA_${vt}VT_${view_corner}_nldm_211120.lib.gz
    read_liberty {*}$scope $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}VT_${view_corner}_nldm_211120.lib.gz
    read_liberty {*}$scope $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${view_corner}_nldm_220123.lib
  }

  # The payload and table macros have typical views only, used at every corner
  read_liberty {*}$scope $platform/lib/NLDM/fakeram_256x128.lib
  read_liberty {*}$scope $platform/lib/NLDM/fakeregfile_128x64.lib

  if {$level eq "vfu_top"} {
    set slice_lib [dict get {SS SLICE_LIB TT SLICE_LIB_TYPICAL FF SLICE_LIB_FAST} $view_corner]
    read_liberty {*}$scope $::env($slice_lib)
  }
}

# ===========================================================================
# Stage reports
# ===========================================================================

# Setup is read at the first corner and hold at the last (SS and FF)
proc report_stage {stage} {
  set setup_scope [expr {[llength $::corners] > 1 ? [list -scenes [lindex $::corners 0]] : {}}]
  set hold_scope  [expr {[llength $::corners] > 1 ? [list -scenes [lindex $::corners end]] : {}}]

  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
  report_clock_skew -digits 1
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $::results/$stage.limits.rpt

  report_checks -path_delay max {*}$setup_scope -group_path_count 20 -format end > $::results/$stage.endpoints.rpt
  report_checks -path_delay max {*}$setup_scope -group_path_count 5 -fields {slew cap fanout} \
    > $::results/$stage.paths.rpt
  report_checks -path_delay min {*}$hold_scope -group_path_count 20 -format end > $::results/$stage.hold.rpt
  report_design_area
}

# ===========================================================================
# Routing checks
# ===========================================================================

# Router violations, antennas and unrouted nets of a routed stage. A stage
# that fails keeps its layout under another name for debugging, so that make
# does not take it for the stage's result.
proc check_routing {stage} {
  # Every marker of the router's report stands for one violation
  set violations 0
  if {[file exists $::results/$stage.drc.rpt]} {
    set report [open $::results/$stage.drc.rpt]
    set violations [regexp -all -line {^\s*violation type:} [read $report]]
    close $report
  }
  puts "Router violations: $violations"

  set antennas [check_antennas -report_file $::results/$stage.antenna.rpt]
  puts "Antenna violations: $antennas"

  # Signal nets with two or more pins and no wire
  set unrouted 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
      continue
    }
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$pins > 1 && [$net getWire] eq "NULL"} {
      incr unrouted
      if {$unrouted <= 20} {
        puts "Unrouted net: [$net getName]"
      }
    }
  }
  puts "Unrouted nets: $unrouted"

  if {$violations > 0 || $unrouted > 0} {
    write_db $::results/$stage.failed.odb
    error "detailed routing left $violations violations and $unrouted unrouted nets, see $::results/$stage.drc.rpt"
  }
}
