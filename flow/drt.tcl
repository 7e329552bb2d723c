# ---------------------------------------------------------------------------
# drt.tcl
# Detailed routing
# ---------------------------------------------------------------------------

source flow/libs.tcl
source flow/$level.settings.tcl
source flow/$level.route_settings.tcl

read_db $results/7_grt.odb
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

# Every marker of the router's report stands for one violation
set violations 0
if {[file exists $results/8_route.drc.rpt]} {
  set report [open $results/8_route.drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $report]]
  close $report
}
puts "Router violations: $violations"

set antennas [check_antennas -report_file $results/8_route.antenna.rpt]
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

# A routed layout with violations is kept under another name for debugging,
# so that make does not take it for the stage's result.
if {$violations > 0 || $unrouted > 0} {
  write_db $results/8_route.failed.odb
  error "detailed routing left $violations violations and $unrouted unrouted nets, see $results/8_route.drc.rpt"
}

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
