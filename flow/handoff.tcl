# ---------------------------------------------------------------------------
# handoff.tcl
# Hand-off views and constraints of the top
# ---------------------------------------------------------------------------

source flow/libs.tcl

set handoff $::env(HANDOFF)
set step    $::env(HANDOFF_STEP)

read_db $results/9_final.odb

# ===========================================================================
# Abstract and pin list
# ===========================================================================

if {$step eq "model" && $corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $handoff/$level.lef

  # Each signal pin has one shape, named by the die edge nearest its centre
  set block  [ord::get_db_block]
  set micron [$block getDefUnits]
  set die    [$block getDieArea]
  set bterms {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      lappend bterms [list [$bterm getName] $bterm]
    }
  }

  set pins [open $handoff/$level.pins.csv w]
  puts $pins "name,direction,edge,layer,x_um,y_um"
  foreach entry [lsort -dictionary -index 0 $bterms] {
    lassign $entry name bterm
    set boxes [concat {*}[lmap bpin [$bterm getBPins] { $bpin getBoxes }]]
    if {[llength $boxes] != 1} {
      close $pins
      error "pin $name has [llength $boxes] shapes, one expected"
    }
    set box [lindex $boxes 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set gaps [list \
      west  [expr {$x - [$die xMin]}] \
      east  [expr {[$die xMax] - $x}] \
      south [expr {$y - [$die yMin]}] \
      north [expr {[$die yMax] - $y}]]
    set edge [lindex [lsort -real -stride 2 -index 1 $gaps] 0]
    puts $pins [format "%s,%s,%s,%s,%.4f,%.4f" $name [string tolower [$bterm getIoType]] $edge \
      [[$box getTechLayer] getName] [expr {$x / $micron}] [expr {$y / $micron}]]
  }
  close $pins
  puts "Pins listed: [llength $bterms]"
}

# ===========================================================================
# Timing model of one corner
# ===========================================================================

# As for the slice's views, the constraints leave out the port drivers and
# each corner is written in a session of its own.
if {$step eq "model"} {
  read_spef $results/9_final_$corner.spef
  set ::clock_tree_built 1
  read_sdc $::env(HANDOFF_SDC)
  set_propagated_clock [all_clocks]

  set role [dict get {SS slow TT typical FF fast} $corner]
  write_timing_model -library_name ${level}_$role -cell_name $level $handoff/${level}_$role.lib
}

# ===========================================================================
# Constraints of one mode
# ===========================================================================

# The mode's constraints source the sign-off helper, which takes the port
# budgets' reference register from the built tree. The copy written here
# names that register instead, so a timer without the helper reads the same
# budgets with the routed netlist. The register is chosen over SS and FF
# together, as in the final stage.
if {$step eq "constraints"} {
  foreach spef_corner $corners {
    read_spef -corner $spef_corner $results/9_final_$spef_corner.spef
  }
  set ::clock_tree_built 1
  read_sdc constraints/$level.$::env(HANDOFF_MODE).sdc
  set_propagated_clock [all_clocks]
  set constraints $handoff/$level.$::env(HANDOFF_MODE).sdc
  write_sdc $constraints

  # The written port drivers name the slow corner's library, which a timer
  # at another corner does not hold. The name is taken out, so the cell is
  # found in whichever library is read.
  set file [open $constraints]
  set text [read $file]
  close $file
  set file [open $constraints w]
  puts -nonewline $file [regsub -all -line {^(set_driving_cell) -library \S+} $text {\1}]
  close $file
}
