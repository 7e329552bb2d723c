# ---------------------------------------------------------------------------
# cts.tcl
# Clock tree, then setup and hold repair
# ---------------------------------------------------------------------------

source flow/libs.tcl
source flow/$level.settings.tcl
source flow/$level.route_settings.tcl

read_db $results/5_place.odb
tool_hook revision_$revision
read_sdc constraints/$level.func.sdc
source $platform/setRC.tcl
set_routing_layers -signal $routing_layers -clock $clock_layers

# Same bars as placement
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* ICGx*DC_* DHL* DLL*}

# The platform prices clock wires at 51 ohm/um, but the tree runs on M5
# with 19.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]

# ===========================================================================
# Memory clock pins
# ===========================================================================

# The tree builder puts memories on a macro tree of their own, which clocks
# them well ahead of the registers that read and write them. Their clock
# pins are taken off before the tree and hung on its register leaves after.
# Hardened blocks stay on the tree, whose builder counts their own latency.
set memory_clocks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell [lindex [get_lib_cells -quiet */[$master getName]] 0]
  if {![$master isBlock] || $cell eq "" || ![get_property $cell is_memory]} {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
    if {[sta::is_clock $pin]} {
      set iterm [sta::sta_to_db_pin $pin]
      lappend memory_clocks $iterm [$iterm getNet]
      $iterm disconnect
    }
  }
}
puts "Memory clock pins off the tree: [expr {[llength $memory_clocks] / 2}]"

# ===========================================================================
# Clock tree
# ===========================================================================

if {![level_hook clock]} {
  clock_tree_synthesis \
    -buf_list $clock_buffers \
    -root_buf $clock_root_buffer \
    -max_skew $clock_max_skew
}

# ===========================================================================
# Memory clocks on the register tree
# ===========================================================================

# Nets reached from a root through buffers alone, which clock registers
proc register_leaves {root} {
  set leaves {}
  set queue [list $root]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    set clocks_registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      switch [cell_role [$inst getMaster]] {
        buffer {
          set output [$inst getFirstOutput]
          if {$output ne "NULL" && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
        register {
          set clocks_registers 1
        }
      }
    }
    if {$clocks_registers} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc cell_role {master} {
  set name [$master getName]
  if {![info exists ::cell_roles($name)]} {
    set cell [lindex [get_lib_cells -quiet */$name] 0]
    if {$cell eq ""} {
      set ::cell_roles($name) other
    } elseif {[get_property $cell is_buffer]} {
      set ::cell_roles($name) buffer
    } elseif {[get_property $cell is_sequential] && ![get_property $cell is_clock_gate]
              && ![$master isBlock]} {
      set ::cell_roles($name) register
    } else {
      set ::cell_roles($name) other
    }
  }
  return $::cell_roles($name)
}

# Each memory gets a buffer of its own beside its clock pins, fed from the
# net ahead of the nearest register leaf, so that it stands at the level of
# the leaf buffers. A leaf net alone can reach several banks over a long
# wire and clock them far too late.
set memories {}
foreach {iterm root} $memory_clocks {
  dict lappend memories [$iterm getInst] $iterm $root
}

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
dict for {inst terms} $memories {
  lassign $terms first_iterm root
  if {![info exists leaves($root)]} {
    set leaves($root) [register_leaves $root]
  }

  lassign [$first_iterm getAvgXY] found pin_x pin_y
  set best ""
  foreach leaf $leaves($root) {
    set driver [$leaf getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [[$driver getInst] getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }

  if {$best eq ""} {
    puts "[$inst getName] stays on [$root getName], which has no register leaf"
    foreach {iterm net} $terms {
      $iterm connect $net
    }
    continue
  }

  set leaf_buffer [$best getInst]
  foreach input [$leaf_buffer getITerms] {
    if {[$input isInputSignal]} {
      set feed [$input getNet]
    }
  }
  set pins {}
  foreach {iterm net} $terms {
    $iterm connect $feed
    lappend pins [sta::db_to_sta_pin $iterm]
  }
  insert_buffer -buffer_cell [[$leaf_buffer getMaster] getName] -load_pins $pins \
    -location [list [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu)}]] \
    -buffer_name memory_clock -net_name memory_clock
}

level_hook post_clock

# ===========================================================================
# Repair behind the tree
# ===========================================================================

# Port budgets count from the tree's mean arrival at the registers, so the
# constraints are read again now that the tree stands.
set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc
set_propagated_clock [all_clocks]

estimate_parasitics -placement
report_clock_skew -digits 1

repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

global_connect

# ===========================================================================
# Reports
# ===========================================================================

estimate_parasitics -placement
report_stage 6_cts
report_cts -out_file $results/6_cts.tree.rpt

write_db      $results/6_cts.odb
write_def     $results/6_cts.def
write_verilog $results/6_cts.v
