# ---------------------------------------------------------------------------
# budget_reference.tcl
# Port budget reference nearest one corner's mean
# ---------------------------------------------------------------------------

# Sign-off times one corner a session, so its budget reference is the
# register nearest that corner's mean clock arrival. With several corners
# loaded, the constraints would take the register nearest the mean at all of
# them, which can stand in another clock region and give the port paths a
# different reconvergence credit. This replaces that choice with the
# register nearest the mean at $budget_corner.
proc at_mean_arrival {clock} {
  set found [::clock_arrival::sinks $clock]
  if {![dict exists $found $::budget_corner]} {
    return [list -clock $clock]
  }
  set pins [dict get $found $::budget_corner]
  set mean [::clock_arrival::mean $pins]
  set ranked [lmap {pin time} $pins { list [expr {abs($time - $mean)}] [get_full_name $pin] $pin }]
  set best [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0]
  puts "budget reference $clock: [lindex $best 1], [format %.1f [lindex $best 0]] ps from the $::budget_corner mean"
  return [list -clock $clock -reference_pin [lindex $best 2]]
}
