# ---------------------------------------------------------------------------
# views.tcl
# Abstract and timing view of the slice at one corner
# ---------------------------------------------------------------------------

source flow/libs.tcl

read_db $results/5_place.odb

# Every layer up to M6 is closed over the slice, so the top crosses it on M7
# alone and reaches the pins only from the channels.
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $results/$level.lef
}

# The view's constraints leave out the port drivers, because the timing
# model would count the clock driver into every arc. Each corner is written
# in a session of its own, since a session with several corners gives every
# view the slow clock-to-output.
read_sdc $results/view.sdc
source $platform/setRC.tcl
estimate_parasitics -placement
set role [dict get {SS slow TT typical FF fast} $corner]
write_timing_model -library_name ${level}_$role -cell_name $level $results/${level}_$role.lib
