# ---------------------------------------------------------------------------
# scan_order.tcl
# Scan chain order of a placed stage
# ---------------------------------------------------------------------------

source flow/libs.tcl

set stage $::env(ORDER_STAGE)
read_db $results/$stage.odb
set block [ord::get_db_block]

# Scan input pins that a net reaches directly or through buffers
proc scan_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "SI" && [[$inst getMaster] getType] eq "CORE"} {
      lappend sinks $inst
    } elseif {[string match BUF* $master] || [string match HB* $master]} {
      lappend sinks {*}[scan_sinks [[$inst findITerm Y] getNet]]
    }
  }
  return $sinks
}

# ===========================================================================
# Chains from each scan input
# ===========================================================================

set out [open $results/$stage.scan_order w]
foreach bterm [lsort -dictionary -index 0 [lmap bterm [$block getBTerms] { list [$bterm getName] $bterm }]] {
  lassign $bterm name bterm
  if {![regexp {^scan_in\[(\d+)\]$} $name -> port]} continue
  set order {}
  set net [$bterm getNet]
  while {1} {
    set sinks [scan_sinks $net]
    if {[llength $sinks] == 0} break
    if {[llength $sinks] > 1} {
      error "chain $port forks after [llength $order] flops"
    }
    set inst [lindex $sinks 0]
    lappend order [$inst getName]
    set net [[$inst findITerm QN] getNet]
  }
  if {$order ne {}} {
    puts $out "$port $order"
    puts "scan order: chain $port, [llength $order] flops"
  }
}
close $out
