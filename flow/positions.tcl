# ---------------------------------------------------------------------------
# positions.tcl
# Placed locations of a stage's standard cells
# ---------------------------------------------------------------------------

source flow/libs.tcl

set stage $::env(POSITIONS_STAGE)
read_db $results/$stage.odb

# Buffers are left out, because revision B takes them out of its netlist,
# all but those that a tie cell feeds
set buffers [dict create]
foreach cell [get_lib_cells */*] {
  dict set buffers [get_name $cell] [get_property $cell is_buffer]
}

set out [open $results/$stage.positions w]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || ![$inst isPlaced]} continue
  if {[dict exists $buffers [$master getName]] && [dict get $buffers [$master getName]]} {
    set source [[[$inst findITerm A] getNet] getFirstOutput]
    if {$source eq "NULL" || ![string match TIE* [[[$source getInst] getMaster] getName]]} continue
  }
  lassign [$inst getLocation] x y
  puts $out [list [$inst getName] $x $y [$inst getOrient]]
}
close $out
