# ---------------------------------------------------------------------------
# final.tcl
# Fill, supply checks, netlists, parasitics and constraints
# ---------------------------------------------------------------------------

source flow/libs.tcl
source flow/$level.settings.tcl

read_db $results/8_eco.odb

set block [ord::get_db_block]

# ===========================================================================
# Fill
# ===========================================================================

# Decap cells added after routing can break spacing to the wires, so the
# rows take plain fillers, each flavour beside its own cells.
filler_placement [concat {*}[lmap vt $vts { list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }]]
global_connect
check_placement -verbose

# ===========================================================================
# Supply checks
# ===========================================================================

set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      if {[incr unconnected] <= 20} {
        puts "Unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
if {$unconnected > 0} {
  error "$unconnected supply pins are not connected"
}

check_power_grid -net VDD -error_file $results/9_final.VDD.rpt
check_power_grid -net VSS -error_file $results/9_final.VSS.rpt

# ===========================================================================
# Layout and netlists
# ===========================================================================

# The database and DEF are written ahead of the extraction, which drops the
# router's patches.
write_db  $results/9_final.odb
write_def $results/9_final.def

# The logical netlist leaves out taps and fillers, and the physical one keeps
# every cell with its supply pins.
set physical_only {}
foreach master [lsort -unique [lmap inst [$block getInsts] { [$inst getMaster] getName }]] {
  if {[[[ord::get_db] findMaster $master] getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} {
    lappend physical_only $master
  }
}
write_verilog -remove_cells $physical_only $results/9_final.v
write_verilog -include_pwr_gnd $results/9_final.phys.v

# ===========================================================================
# Parasitics
# ===========================================================================

# The platform's extraction rules hold one model, so every corner takes the
# same parasitics. Each corner reads its own file back, because a session
# that reads one file for all corners timed hold at FF a few ps off.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach spef_corner {SS TT FF} {
  write_spef $results/9_final_$spef_corner.spef
}
foreach spef_corner $corners {
  read_spef -corner $spef_corner $results/9_final_$spef_corner.spef
}

# ===========================================================================
# Constraints
# ===========================================================================

# Read once the wires have parasitics, so that the port budgets count from
# the register that sign-off takes as the mean clock arrival. The written
# constraints name that register.
set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc
set_propagated_clock [all_clocks]
write_sdc $results/9_final.sdc

# ===========================================================================
# Reports
# ===========================================================================

report_stage 9_final
