# ---------------------------------------------------------------------------
# floorplan.tcl
# Outline, macros, pins, taps and scan flops
# ---------------------------------------------------------------------------

source flow/libs.tcl
source flow/$level.settings.tcl

# Revision B starts from revision A's final netlist, so that the two
# differ only in buffers and cell sizes.
set netlist [expr {$revision eq "a" ? "$results/1_synth.v" : $::env(FROZEN_NETLIST)}]
read_verilog $netlist
link_design $level

# A written netlist escapes the hierarchy divider in the names of the
# reset synchronizers' cells and nets, so revision B gives them back
# revision A's names.
if {$revision eq "b"} {
  set block [ord::get_db_block]
  foreach object [concat [$block getInsts] [$block getNets]] {
    set name [$object getName]
    if {[string first "\\/" $name] >= 0} {
      $object rename [string map [list "\\/" "/"] $name]
    }
  }

  # Revision A's clock tree and its repair and port buffers are taken out,
  # because this die needs its own. The logic that repair rebuilt in
  # revision A stays as it is. Buffers fed by a tie cell stay too: each
  # gives a constant output its own net, and without them the outputs
  # would share one net, which the level above joins its nets through.
  set buffers {}
  foreach inst [$block getInsts] {
    set cell [get_lib_cells -quiet */[[$inst getMaster] getName]]
    if {$cell eq "" || ![get_property [lindex $cell 0] is_buffer]} continue
    set source [[[$inst findITerm A] getNet] getFirstOutput]
    if {$source ne "NULL" && [string match TIE* [[[$source getInst] getMaster] getName]]} continue
    lappend buffers [$inst getName]
  }
  set before [llength [$block getInsts]]
  if {[llength $buffers]} {
    remove_buffers {*}$buffers
  }
  puts "Buffers of revision A taken out: [expr {$before - [llength [$block getInsts]]}] of [llength $buffers]"
}

read_sdc constraints/$level.func.sdc

# ===========================================================================
# Outline and rows
# ===========================================================================

initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
                   [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl

# ===========================================================================
# Macros and pins
# ===========================================================================

source flow/$level.macros.tcl
source flow/$level.pins.tcl
if {[file exists flow/$level.regions.tcl]} {
  source flow/$level.regions.tcl
}

# ===========================================================================
# Taps
# ===========================================================================

tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# ===========================================================================
# Scan flops
# ===========================================================================

if {$revision eq "a"} {
  source flow/scan_swap.tcl
}

write_db $results/2_floorplan.odb
