# ---------------------------------------------------------------------------
# grt.tcl
# Global routing and repair on its parasitics
# ---------------------------------------------------------------------------

source flow/libs.tcl
source flow/$level.settings.tcl
source flow/$level.route_settings.tcl

read_db $results/6_cts.odb
tool_hook revision_$revision
set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

# Same bars as placement
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* ICGx*DC_* DHL* DLL*}

# ===========================================================================
# Global routing
# ===========================================================================

set_routing_layers -signal $routing_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

global_route -congestion_report_file $results/7_grt.congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage 7_grt.before_repair

# ===========================================================================
# Repair on the global routes
# ===========================================================================

# The routes of cells that the repair moves or adds are updated at the end
# of the incremental session.
global_route -start_incremental
repair_design
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $results/7_grt.congestion.rpt
global_connect

# ===========================================================================
# Antennas
# ===========================================================================

# The kit's technology LEF has no antenna rules and no diode cell, so the
# count is only reported.
set antennas [check_antennas -report_file $results/7_grt.antenna.rpt]
puts "Antenna violations: $antennas"

# ===========================================================================
# Reports
# ===========================================================================

estimate_parasitics -global_routing
report_stage 7_grt

write_guides  $results/7_grt.guide
write_db      $results/7_grt.odb
write_def     $results/7_grt.def
write_verilog $results/7_grt.v
