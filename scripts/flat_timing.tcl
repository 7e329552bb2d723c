# ---------------------------------------------------------------------------
# flat_timing.tcl
# Timing of the top with every slice linked in
# ---------------------------------------------------------------------------

set platform $::env(PLATFORM_DIR)

proc fail {message} {
  puts "flat_timing: FAIL $message"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  return $::env($name)
}

proc input_file {name} {
  set path [setting $name]
  if {![file readable $path]} {
    fail "$name: no file $path"
  }
  return $path
}

# ===========================================================================
# Placement estimate of one level
# ===========================================================================

# A placed level has no extracted parasitics. Its estimate is written as
# SPEF in a session of its own and then read like an extracted file.
if {[info exists ::env(FLAT_ESTIMATE)]} {
  set ::env(LEVEL)   $::env(FLAT_ESTIMATE)
  set ::env(RESULTS) [file dirname [input_file FLAT_DB]]
  set spef [setting FLAT_SPEF]
  if {[catch {
    source flow/libs.tcl
    source flow/$level.settings.tcl
    read_db $::env(FLAT_DB)
    source $platform/setRC.tcl
    set_routing_layers -signal $routing_layers
    file delete $spef
    estimate_parasitics -placement -spef_file $spef
  } message]} {
    fail $message
  }
  if {![file exists $spef]} {
    fail "no estimate written to $spef"
  }
  puts "flat_timing: estimate of $level written to $spef"
  exit 0
}

# ===========================================================================
# Design
# ===========================================================================

set corner    [setting FLAT_CORNER]
set mode      [setting FLAT_MODE]
set clocks    [setting FLAT_CLOCKS]
set reference [setting FLAT_REFERENCE]
set report    [setting FLAT_REPORT]
set_thread_count [setting THREADS]
if {$reference ni {top all}} {
  fail "FLAT_REFERENCE is $reference, top or all expected"
}

set top_netlist   [input_file FLAT_TOP_NETLIST]
set slice_netlist [input_file FLAT_SLICE_NETLIST]
set top_spef      [input_file FLAT_TOP_SPEF]
set slice_spef    [input_file FLAT_SLICE_SPEF]
set constraints   [input_file FLAT_SDC]

if {[catch {
  set libdir $platform/lib/NLDM
  foreach vt {L R SL} {
    read_liberty $libdir/asap7sc7p5t_AO_${vt}VT_${corner}_nldm_211120.lib.gz
    read_liberty $libdir/asap7sc7p5t_INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz
    read_liberty $libdir/asap7sc7p5t_OA_${vt}VT_${corner}_nldm_211120.lib.gz
    read_liberty $libdir/asap7sc7p5t_SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz
    read_liberty $libdir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
  }

  # The macros have typical views only, read at every corner
  read_liberty $libdir/fakeram_256x128.lib
  read_liberty $libdir/fakeregfile_128x64.lib

  # The slice's netlist is linked in place of its timing view
  read_verilog $slice_netlist
  read_verilog $top_netlist
  link_design vfu_top
} message]} {
  fail $message
}

set slices [get_cells -quiet -filter "ref_name == vfu_slice" *]
if {[llength $slices] != 8} {
  fail "[llength $slices] slices linked, 8 expected"
}

# ===========================================================================
# Constraints and parasitics
# ===========================================================================

# The port budgets count from the register nearest the mean clock arrival.
# Sign-off of the top times every slice as a macro and ranks only the top's
# own registers, on extracted wires, so this session ranks the same set
# after the parasitics are read. FLAT_REFERENCE=all is the former session,
# in which sign-off's own procedure ranked every register, the slices'
# included, before the parasitics were read.
proc at_mean_arrival {clock} {
  if {$::clocks ne "propagated"} {
    lappend ::references [format "%-4s clock edge, clocks ideal" $clock]
    return [list -clock $clock]
  }
  set_propagated_clock [get_clocks $clock]
  set slice_names [lmap slice $::slices { get_full_name $slice }]

  set arrivals {}
  set pins {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    if {[lindex [split $name /] 0] in $slice_names} continue
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro]} continue

    # Clock gates and dividers belong to the tree
    set drives_clock 0
    foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
      if {[sta::is_clock $output]} {
        set drives_clock 1
      }
    }
    if {$drives_clock} continue

    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
      error "no arrival of $clock at $name"
    }
    dict set arrivals $name [expr {($early + $late) / 2}]
    dict set pins $name $pin
  }
  if {[dict size $arrivals] == 0} {
    error "$clock reaches none of the top's own registers"
  }

  set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
  set nearest ""
  foreach name [lsort [dict keys $arrivals]] {
    set offset [expr {abs([dict get $arrivals $name] - $mean)}]
    if {$nearest eq "" || $offset < $least} {
      set nearest $name
      set least $offset
    }
  }
  set chosen [format "%-4s %s at %.1f ps, mean %.1f ps of %d registers" \
    $clock $nearest [dict get $arrivals $nearest] $mean [dict size $arrivals]]
  lappend ::references $chosen
  puts "flat_timing: reference $chosen"
  return [list -clock $clock -reference_pin [dict get $pins $nearest]]
}

proc read_constraints {path} {
  if {[catch {
    # Sign-off's procedure ranks registers only once a tree is built
    if {$::clocks eq "propagated"} {
      set ::clock_tree_built 1
    }
    read_sdc $path
    if {$::clocks eq "propagated"} {
      set_propagated_clock [all_clocks]
    }
  } message]} {
    fail $message
  }
}

set references {}
if {$reference eq "all"} {
  read_constraints $constraints
  lappend references "sign-off's procedure over every register, before the parasitics"
}

if {[catch {
  read_spef $top_spef
  foreach slice $slices {
    read_spef -path [get_full_name $slice] $slice_spef
  }
} message]} {
  fail $message
}

# The committed constraints source sign-off's budget procedures, whose
# at_mean_arrival would replace the one above. They are read from a copy
# without that line.
if {$reference eq "top"} {
  set budget_source "source /opt/signoff/sdc.tcl"
  set input [open $constraints]
  set lines [split [read $input] \n]
  close $input
  set kept [lsearch -all -inline -exact -not $lines $budget_source]
  if {[llength $lines] - [llength $kept] != 1} {
    fail "$constraints has no single line \"$budget_source\""
  }
  set copy [file rootname $report].sdc
  set output [open $copy w]
  puts -nonewline $output [join $kept \n]
  close $output
  read_constraints $copy
  if {[llength $references] != 2} {
    fail "[llength $references] budget references chosen, 2 expected (clk and hclk)"
  }
}

# ===========================================================================
# Reports
# ===========================================================================

proc captured {args} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $args} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    fail "$args: $message"
  }
  return $text
}

proc last_number {text} {
  if {![regexp {(-?[0-9]+(?:\.[0-9]+)?)\s*$} [string trim $text] -> number]} {
    fail "no figure in: $text"
  }
  return $number
}

# Tie cell, or a repeater that a tie cell feeds
proc tied {pin} {
  set cell [get_cells -quiet -of_objects $pin]
  if {$cell eq ""} {
    return 0
  }
  set master [get_property $cell ref_name]
  if {[string match TIE* $master]} {
    return 1
  }
  if {![regexp {^(BUF|INV|HB)} $master]} {
    return 0
  }
  set input [get_pins -quiet [get_full_name $cell]/A]
  foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $input] -filter "direction == output"] {
    return [tied $driver]
  }
  return 0
}

# Drivers without parasitics, in full or in part. A tie cell's constant and
# an output that drives nothing have no timing, so only the rest count.
set annotation [captured report_parasitic_annotation -report_unannotated]
if {![regexp {Found \d+ unannotated drivers} $annotation]} {
  fail "annotation report not understood:\n[string range $annotation 0 400]"
}
set unannotated {}
set skipped 0
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} continue
  set pin [get_pins -quiet $name]
  set constant [expr {$pin ne "" && [tied $pin]}]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  if {$pin eq ""} {
    fail "unannotated driver $name not found"
  }
  set net [get_nets -quiet -of_objects $pin]
  set loads 0
  if {$net ne ""} {
    set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
  }
  if {$loads == 0 || $constant} {
    incr skipped
  } else {
    lappend unannotated $name
  }
}
set unannotated_count [llength $unannotated]

set setup_slack [last_number [captured report_worst_slack -max -digits 1]]
set hold_slack  [last_number [captured report_worst_slack -min -digits 1]]

set out [open $report w]
puts $out "Flat timing of vfu_top with [llength $slices] slices, $mode mode, $corner corner"
puts $out "top      $top_netlist, $top_spef"
puts $out "slice    $slice_netlist, $slice_spef"
puts $out "clocks   $clocks"
foreach line $references {
  puts $out "budgets  $line"
}
puts $out ""
puts $out $annotation
puts $out [captured report_tns -max -digits 1]
puts $out [captured report_tns -min -digits 1]
puts $out [captured report_checks -path_delay max -group_path_count 5 -digits 1]
puts $out [captured report_checks -path_delay min -group_path_count 5 -digits 1]
close $out

set reasons {}
if {$setup_slack < 0} {
  lappend reasons "setup slack $setup_slack ps"
}
if {$hold_slack < 0} {
  lappend reasons "hold slack $hold_slack ps"
}
if {$unannotated_count > 0} {
  lappend reasons "$unannotated_count drivers without parasitics, such as [lindex $unannotated 0]"
}
puts "flat_timing: $mode $corner setup $setup_slack ps, hold $hold_slack ps, $unannotated_count drivers without parasitics ($skipped ties and unloaded outputs left out)"
if {[llength $reasons] > 0} {
  fail "$mode $corner: [join $reasons {, }] (report $report)"
}
puts "flat_timing: PASS $mode $corner"
exit 0
