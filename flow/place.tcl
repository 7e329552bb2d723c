# ---------------------------------------------------------------------------
# place.tcl
# Timing-driven placement and repair before the clock tree
# ---------------------------------------------------------------------------

source flow/libs.tcl
source flow/$level.settings.tcl

read_db $results/4_scan.odb
tool_hook revision_$revision
read_sdc constraints/$level.func.sdc
source $platform/setRC.tcl
set_routing_layers -signal $routing_layers

# Same bars as synthesis, so repair adds no cell without a scan twin
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* ICGx*DC_* DHL* DLL*}

# Repair would merge the reset synchronizers' scan bypass into the gates
# behind it, where case analysis on scan_mode no longer cuts the raw reset
# from the logic. Their cells keep the synthesized form.
tool_hook place

set reset_sync_cells [get_cells -quiet *reset_sync/*]
if {[llength $reset_sync_cells]} {
  set_dont_touch $reset_sync_cells
}

# ===========================================================================
# Port buffers
# ===========================================================================

buffer_ports
level_hook pre_place

# ===========================================================================
# Global placement
# ===========================================================================

set place_options {}
if {[info exists place_routability] && $place_routability} {
  lappend place_options -routability_driven
}
global_placement -timing_driven {*}$place_options -skip_initial_place -density $place_density
level_hook post_place

# ===========================================================================
# Repair and legalization
# ===========================================================================

estimate_parasitics -placement
repair_design
detailed_placement

repair_timing -setup -repair_tns 100
detailed_placement
check_placement -verbose

# Port and repair buffers take their supply pins from the grid's rules
global_connect

# ===========================================================================
# Reports
# ===========================================================================

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_wns -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 20 -format end > $results/5_place.endpoints.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $results/5_place.paths.rpt
report_design_area

write_db      $results/5_place.odb
write_def     $results/5_place.def
write_verilog $results/5_place.v
