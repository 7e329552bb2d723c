# ---------------------------------------------------------------------------
# libs.tcl
# Technology, cell and macro views at one corner
# ---------------------------------------------------------------------------

set level    $::env(LEVEL)
set results  $::env(RESULTS)
set platform $::env(PLATFORM_DIR)
set vts      {L R SL}

# The flow runs at the slow corner; the slice's timing views also at TT and FF
set corner   [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]

set_thread_count $::env(THREADS)

# Level hooks: flow/LEVEL.STEP.tcl, sourced where a stage names STEP
proc level_hook {step} {
  set script flow/$::level.$step.tcl
  if {[file exists $script]} {
    uplevel #0 [list source $script]
  }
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

# ===========================================================================
# Timing views
# ===========================================================================

foreach vt $vts {
  read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}VT_${corner}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}VT_${corner}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
}
# The payload and table macros have typical views only, used at every corner
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib

# The top places the slice by its abstract and times it by its own view
if {$level eq "vfu_top"} {
  read_lef     $::env(SLICE_LEF)
  read_liberty $::env(SLICE_LIB)
}
