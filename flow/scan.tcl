# ---------------------------------------------------------------------------
# scan.tcl
# First global placement and scan stitching
# ---------------------------------------------------------------------------

source flow/libs.tcl
source flow/$level.settings.tcl

read_db $results/3_pdn.odb
read_sdc constraints/$level.func.sdc
source $platform/setRC.tcl
set_routing_layers -signal $routing_layers

# Revision B's top starts from revision A's first placement, drawn to the
# shorter die, because its own first placement crowded the coalescing logic
# into the west region beside u_slice4 and global routing overflowed there.
if {[info exists ::env(SEED_POSITIONS)] && $::env(SEED_POSITIONS) ne ""} {
  set block [ord::get_db_block]
  set scale [expr {$die_height / $base_height}]
  set seeds [open $::env(SEED_POSITIONS)]
  set seeded 0
  while {[gets $seeds line] >= 0} {
    lassign $line name x y orient
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "revision A's placement names $name, which this netlist lacks"
    }
    $inst setLocation $x [expr {round($y * $scale)}]
    $inst setOrient $orient
    $inst setPlacementStatus PLACED
    incr seeded
  }
  close $seeds
  puts "seed: $seeded cells placed from revision A at [format %.4f $scale] of their height"
} else {
  global_placement -skip_io -density $place_density
}
if {$revision eq "a"} {
  source flow/scan_stitch.tcl
}
global_connect

write_db $results/4_scan.odb
