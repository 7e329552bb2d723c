# ---------------------------------------------------------------------------
# eco.tcl
# Repair on the routed layout's extracted parasitics
# ---------------------------------------------------------------------------

# Detailed routing lengthens wires beyond what global routing gave the last
# repair, mostly in crowded regions. This stage times the routed layout on
# its extracted parasitics, mends slew, capacitance, setup and hold there,
# places the new and resized cells between the others, and routes again
# only the nets whose pins changed or moved. It can run again on its own
# result.

source flow/libs.tcl
source flow/$level.settings.tcl
source flow/$level.route_settings.tcl

set eco_input  [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "8_route"}]
set eco_output [expr {[info exists ::env(ECO_OUTPUT)] ? $::env(ECO_OUTPUT) : "8_eco"}]
read_db $results/$eco_input.odb
tool_hook revision_$revision
source $platform/setRC.tcl
if {!$eco_budgets_extracted} {
  set ::clock_tree_built 1
  read_sdc constraints/$level.func.sdc
  set_propagated_clock [all_clocks]
}

# Same bars as placement
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* ICGx*DC_* DHL* DLL*}

set_routing_layers -signal $routing_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# The reset synchronizers keep their synthesized gates, as in placement
set reset_sync_cells [get_cells -quiet *reset_sync/*]
if {[llength $reset_sync_cells]} {
  set_dont_touch $reset_sync_cells
}

tool_hook eco

set block [ord::get_db_block]
lassign [split $routing_layers -] bottom_layer top_layer

extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing

# The port budgets count from the register nearest the mean clock arrival,
# which is chosen when the constraints are read. Read on the extracted wires,
# the choice is the one that sign-off makes on the same layout.
if {$eco_budgets_extracted} {
  set ::clock_tree_built 1
  if {$eco_budget_corner ne ""} {
    set ::budget_corner $eco_budget_corner
    set source [open constraints/$level.func.sdc]
    set text [read $source]
    close $source
    set helper "source /opt/signoff/sdc.tcl"
    if {[string first $helper $text] < 0} {
      error "constraints/$level.func.sdc does not source the budget helper"
    }
    set budgets [open $results/$eco_output.budgets.sdc w]
    puts $budgets [string map [list $helper "$helper\nsource flow/budget_reference.tcl"] $text]
    close $budgets
    read_sdc $results/$eco_output.budgets.sdc
  } else {
    read_sdc constraints/$level.func.sdc
  }
  set_propagated_clock [all_clocks]
}
report_stage $eco_output.before

# ===========================================================================
# Cell and net state
# ===========================================================================

# Each cell's master and place, and each net's pins, so that the cells and
# nets that a repair touches can be found afterwards
proc cell_state {inst} {
  list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  lsort $pins
}

proc signal_net {net} {
  expr {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial]}
}

# The functional constraints hold the scan enable and scan mode at 0, and a
# constant net gets no slew, so their buffer trees are repaired with the
# case analysis lifted. Sign-off reads slew on them in every mode. The
# margin covers the gap between this extraction and sign-off's.
proc repair_limits {} {
  set test_ports [get_ports -quiet {scan_en scan_mode}]
  unset_case_analysis $test_ports
  repair_design -slew_margin 10 -cap_margin 10
  set_case_analysis 0 $test_ports
}

# Hold buffers that an earlier stage added against a reference register that
# stood too early can now be surplus. A buffer on a path that misses setup
# is taken out while the hold slack through it exceeds the most that one
# buffer delays at the fast corner, plus a margin. Each removal is timed
# again before the next.
proc trim_hold_padding {} {
  set most_delay 20.0
  set margin 5.0
  set removed 0
  foreach inst [get_cells -quiet hold*] {
    if {![[$inst liberty_cell] is_buffer]} {
      continue
    }
    set output [lindex [get_pins -of_objects $inst -filter "direction == output"] 0]
    if {[get_property $output slack_max] >= 0 || [get_property $output slack_min] < $most_delay + $margin} {
      continue
    }
    remove_buffers [get_full_name $inst]
    incr removed
  }
  puts "Hold buffers taken out: $removed"
}

# Every data input meets only buffers or inverters, as the port environment
# of the specification assumes. Where an earlier repair took them out, a
# buffer is put back ahead of the repair and again after it. The test ports
# are constant in this mode.
proc restore_port_buffers {} {
  set inserted 0
  foreach port [get_ports -quiet [all_inputs -no_clocks]] {
    if {[get_full_name $port] in {scan_en scan_mode}} {
      continue
    }
    set net [get_nets -quiet -of_objects $port]
    if {$net eq ""} {
      continue
    }
    set logic 0
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [[get_cells -of_objects $pin] liberty_cell]
      if {!([$cell is_buffer] || [$cell is_inverter])} {
        set logic 1
      }
    }
    if {$logic} {
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [get_full_name $net] \
        -buffer_name port_buffer -net_name port_net
      incr inserted
    }
  }
  puts "Port buffers put back: $inserted"
}

# ===========================================================================
# State before the repair
# ===========================================================================

set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [cell_state $inst]
}
set nets_before [dict create]
foreach net [$block getNets] {
  if {[signal_net $net]} {
    dict set nets_before [$net getName] [net_pins $net]
  }
}

# ===========================================================================
# Repair
# ===========================================================================

set setup_margin [expr {$eco_setup_margin ? [list -setup_margin $eco_setup_margin] : {}}]
global_route -start_incremental
if {$eco_trim_hold} {
  trim_hold_padding
}
restore_port_buffers
repair_limits
repair_timing -setup -repair_tns 100 {*}$setup_margin

# On extracted wires hold is mended only where it fails. The margin of the
# earlier stages stood in for their estimated wires, and padding every
# narrow end here would route thousands of nets again.
repair_timing -hold -hold_margin 0

# Hold buffers can take the last picoseconds of a setup path, and setup
# repair can leave a long net on a small driver, so setup is repaired once
# more with every buffer kept, and the limits after it.
repair_timing -setup -repair_tns 100 -skip_buffer_removal {*}$setup_margin
repair_limits
restore_port_buffers

# Only new and changed cells move in legalization
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [cell_state $inst]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# ===========================================================================
# Nets routed again
# ===========================================================================

# A net is routed again if it is new, if its pins changed, or if one of
# its cells is new, resized or moved. Its old wire is removed first.
set touched_cells [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne [cell_state $inst]} {
    dict set touched_cells $name 1
  }
}

set rerouted 0
foreach net [$block getNets] {
  if {![signal_net $net]} {
    continue
  }
  set name [$net getName]
  set touched [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]}]
  if {!$touched} {
    foreach iterm [$net getITerms] {
      if {[dict exists $touched_cells [[$iterm getInst] getName]]} {
        set touched 1
        break
      }
    }
  }
  if {$touched} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr rerouted
  }
}
puts "Changed cells: [dict size $touched_cells]"
puts "Nets routed again: $rerouted"

global_route -end_incremental -congestion_report_file $results/$eco_output.congestion.rpt

# ===========================================================================
# Detailed routing of the changed nets
# ===========================================================================

# The changed nets normally route clean in a few passes. Where the router
# is still left with violations after twelve, it stops, and the nets of
# those violations lose their wires and are routed again from the start,
# which clears a crowded spot far sooner than more passes do (revision B's
# top spent 48 minutes in passes on six shorts beside u_slice0).
proc route_changed_nets {} {
  global bottom_layer top_layer results eco_output
  detailed_route \
    -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer \
    -output_drc $results/$eco_output.drc.rpt \
    -droute_end_iter 12 \
    -verbose 1
}

proc violation_nets {} {
  global results eco_output
  set report [open $results/$eco_output.drc.rpt]
  set names [lsort -unique [regexp -all -inline {net:\S+} [read $report]]]
  close $report
  return [lmap name $names { string range $name 4 end }]
}

# Signal nets of the cells within a margin (um) of any violation, so that
# a spot that the violation nets alone cannot clear is routed again whole
proc neighbour_nets {margin} {
  global results eco_output block
  set report [open $results/$eco_output.drc.rpt]
  set text [read $report]
  close $report
  set micron [$block getDefUnits]
  set boxes {}
  foreach {- x0 y0 x1 y1} [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text] {
    lappend boxes [lmap value [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]] {
      expr {round($value * $micron)}
    }]
  }
  set names {}
  foreach inst [$block getInsts] {
    set cell [$inst getBBox]
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {[$cell xMax] < $x0 || [$cell xMin] > $x1 || [$cell yMax] < $y0 || [$cell yMin] > $y1} continue
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && ![$net isSpecial]} {
          lappend names [$net getName]
        }
      }
      break
    }
  }
  return [lsort -unique $names]
}

# From the third attempt on, the nets of the cells around each violation
# go too, within 3, 6 and then 9 um of it.
route_changed_nets
for {set attempt 1} {$attempt <= 5} {incr attempt} {
  set names [violation_nets]
  if {![llength $names]} {
    break
  }
  if {$attempt >= 3} {
    set names [lsort -unique [concat $names [neighbour_nets [expr {3.0 * ($attempt - 2)}]]]]
  }
  puts "Routing again from the start, attempt $attempt: [join $names { }]"
  global_route -start_incremental
  foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -congestion_report_file $results/$eco_output.congestion.rpt
  route_changed_nets
}

check_routing $eco_output

# ===========================================================================
# Reports
# ===========================================================================

# The database is written ahead of the extraction, which drops the router's
# patches.
write_db      $results/$eco_output.odb
write_def     $results/$eco_output.def
write_verilog $results/$eco_output.v

extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_stage $eco_output
