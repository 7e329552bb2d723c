# ---------------------------------------------------------------------------
# image.tcl
# Layout picture of a level at one stage
# ---------------------------------------------------------------------------

set level    $::env(LEVEL)
set results  $::env(RESULTS)
set platform $::env(PLATFORM_DIR)
set stage    [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "5_place"}]

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeregfile_128x64.lef
if {$level eq "vfu_top"} {
  read_lef $::env(SLICE_LEF)
}
read_def $results/$stage.def

# Before routing the metal is hidden, so the cells, macros and pins show.
# Routed stages show the wires, with the rails of M1 and M2 left out.
set hidden {}
if {$stage in {5_place 6_cts}} {
  set layers {M1 M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6}
} else {
  set layers {M1 M2 V1}
}
foreach layer $layers {
  lappend hidden -display_option [list Layers/$layer false]
}
save_image -resolution 0.25 {*}$hidden $results/$stage.png
