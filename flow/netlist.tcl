# ---------------------------------------------------------------------------
# netlist.tcl
# Netlist of a stage without physical-only cells
# ---------------------------------------------------------------------------

source flow/libs.tcl

set stage $::env(NETLIST_STAGE)
read_db $results/$stage.odb

# Taps and fillers come back with the floorplan of the next revision
set physical_only {}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] { [$inst getMaster] getName }]] {
  if {[[[ord::get_db] findMaster $master] getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} {
    lappend physical_only $master
  }
}
write_verilog -remove_cells $physical_only $results/$stage.v
