# ---------------------------------------------------------------------------
# positions.tcl
# Placed locations of a stage's standard cells
# ---------------------------------------------------------------------------

source flow/libs.tcl

set stage $::env(POSITIONS_STAGE)
read_db $results/$stage.odb

set out [open $results/$stage.positions w]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] ne "CORE" || ![$inst isPlaced]} continue
  lassign [$inst getLocation] x y
  puts $out [list [$inst getName] $x $y [$inst getOrient]]
}
close $out
