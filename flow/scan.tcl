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

global_placement -skip_io -density $place_density
if {$revision eq "a"} {
  source flow/scan_stitch.tcl
}
global_connect

write_db $results/4_scan.odb
