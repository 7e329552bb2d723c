# ---------------------------------------------------------------------------
# views.tcl
# Abstract and timing view of the slice at one corner
# ---------------------------------------------------------------------------

source flow/libs.tcl

# The views come from the final layout with its parasitics. For early work at
# the top they can come from the clock tree or the placement, with estimated
# wires. A placed view has no tree, so its clock pin carries the load of
# every register (about 5 pF) and is no base for the top's tree.
set source [expr {[info exists ::env(VIEW_SOURCE)] ? $::env(VIEW_SOURCE) : "final"}]
set database [dict get {place 5_place cts 6_cts final 9_final} $source]
read_db $results/$database.odb

# Every layer up to M6 is closed over the slice, so the top crosses it on M7
# alone and reaches the pins only from the channels.
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $results/$level.lef
}

# The view's constraints leave out the port drivers, because the timing
# model would count the clock driver into every arc. Each corner is written
# in a session of its own, since a session with several corners gives every
# view the slow clock-to-output.
switch $source {
  final {
    read_spef $results/9_final_$corner.spef
    set ::clock_tree_built 1
    read_sdc $results/view.sdc
    set_propagated_clock [all_clocks]
  }
  cts {
    source $platform/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set ::clock_tree_built 1
    read_sdc $results/view.sdc
    set_propagated_clock [all_clocks]
  }
  place {
    source $platform/setRC.tcl
    estimate_parasitics -placement
    read_sdc $results/view.sdc
  }
}

set role [dict get {SS slow TT typical FF fast} $corner]
write_timing_model -library_name ${level}_$role -cell_name $level $results/${level}_$role.lib
