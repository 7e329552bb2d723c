# ---------------------------------------------------------------------------
# pdn.tcl
# Power grid of one level
# ---------------------------------------------------------------------------

source flow/libs.tcl
source flow/$level.settings.tcl

read_db $results/2_floorplan.odb

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

source flow/$level.grid.tcl
pdngen

write_db $results/3_pdn.odb
