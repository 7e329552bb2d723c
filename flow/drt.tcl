# ---------------------------------------------------------------------------
# drt.tcl
# Detailed routing
# ---------------------------------------------------------------------------

source flow/libs.tcl
source flow/$level.settings.tcl
source flow/$level.route_settings.tcl

read_db $results/7_grt.odb
tool_hook revision_$revision
set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

set_routing_layers -signal $routing_layers -clock $clock_layers

# ===========================================================================
# Detailed routing
# ===========================================================================

lassign [split $routing_layers -] bottom_layer top_layer
detailed_route \
  -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer \
  -output_drc $results/8_route.drc.rpt \
  -verbose 1

# ===========================================================================
# Checks
# ===========================================================================

check_routing 8_route

# ===========================================================================
# Reports
# ===========================================================================

# The database is written ahead of the extraction, which drops the router's
# patches.
write_db      $results/8_route.odb
write_def     $results/8_route.def
write_verilog $results/8_route.v

extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_stage 8_route
