# ---------------------------------------------------------------------------
# floorplan.tcl
# Outline, macros, pins, taps and scan flops
# ---------------------------------------------------------------------------

source flow/libs.tcl
source flow/$level.settings.tcl

read_verilog $results/1_synth.v
link_design $level
read_sdc constraints/$level.func.sdc

# ===========================================================================
# Outline and rows
# ===========================================================================

initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
                   [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl

# ===========================================================================
# Macros and pins
# ===========================================================================

source flow/$level.macros.tcl
source flow/$level.pins.tcl
if {[file exists flow/$level.regions.tcl]} {
  source flow/$level.regions.tcl
}

# ===========================================================================
# Taps
# ===========================================================================

tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# ===========================================================================
# Scan flops
# ===========================================================================

source flow/scan_swap.tcl

write_db $results/2_floorplan.odb
