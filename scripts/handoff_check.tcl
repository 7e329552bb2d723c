# ---------------------------------------------------------------------------
# handoff_check.tcl
# One readback session of the top's hand-off views
# ---------------------------------------------------------------------------

set platform $::env(PLATFORM_DIR)

proc fail {message} {
  puts "handoff_check: FAIL $message"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  return $::env($name)
}

proc input_file {path} {
  if {![file readable $path]} {
    fail "no file $path"
  }
  return $path
}

proc captured {args} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $args} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    fail "$args: $message"
  }
  return $text
}

proc worst_slack {side} {
  set text [captured report_worst_slack $side -digits 1]
  if {![regexp {(-?[0-9]+\.[0-9]+)\s*$} [string trim $text] -> slack]} {
    fail "no worst slack ($side) in: [string trim $text]"
  }
  return $slack
}

# name direction edge layer x y, one list a pin
proc read_pin_list {path} {
  set file [open [input_file $path]]
  set lines [split [string trim [read $file]] \n]
  close $file
  if {[lindex $lines 0] ne "name,direction,edge,layer,x_um,y_um"} {
    fail "$path: header not understood: [lindex $lines 0]"
  }
  set pins {}
  foreach line [lrange $lines 1 end] {
    set fields [split $line ,]
    if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 4]] \
          || ![string is double -strict [lindex $fields 5]]} {
      fail "$path: line not understood: $line"
    }
    lappend pins $fields
  }
  if {![llength $pins]} {
    fail "$path lists no pins"
  }
  return $pins
}

set views [setting HANDOFF_VIEWS]
set out   [setting CHECK_OUT]
set step  [setting CHECK_STEP]
set_thread_count [setting THREADS]

# ===========================================================================
# Abstract
# ===========================================================================

if {$step eq "lef"} {
  set pin_list [read_pin_list $views/vfu_top.pins.csv]
  if {[catch {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    read_lef [input_file $views/vfu_top.lef]
  } message]} {
    fail "vfu_top.lef: $message"
  }
  set master [[ord::get_db] findMaster vfu_top]
  if {$master eq "NULL"} {
    fail "vfu_top.lef holds no macro vfu_top"
  }
  set micron [[[ord::get_db] getTech] getDbUnitsPerMicron]

  set signal_pins 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signal_pins
    }
  }
  if {$signal_pins != [llength $pin_list]} {
    fail "vfu_top.lef has $signal_pins signal pins, the pin list [llength $pin_list]"
  }

  # Name, direction, layer and centre of the first shape of every pin
  foreach pin $pin_list {
    lassign $pin name direction edge layer x y
    set mterm [$master findMTerm $name]
    if {$mterm eq "NULL"} {
      fail "pin $name of the pin list is not in vfu_top.lef"
    }
    if {[string tolower [$mterm getIoType]] ne $direction} {
      fail "pin $name is [string tolower [$mterm getIoType]] in vfu_top.lef, $direction in the pin list"
    }
    set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    set lef_layer [[$box getTechLayer] getName]
    set lef_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
    set lef_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
    if {$lef_layer ne $layer || abs($lef_x - $x) > 0.001 || abs($lef_y - $y) > 0.001} {
      fail "pin $name is on $lef_layer at ($lef_x, $lef_y) in vfu_top.lef, on $layer at ($x, $y) in the pin list"
    }
  }

  puts [format "handoff_check: lef macro vfu_top %.3f x %.3f um, %d signal pins" \
    [expr {[$master getWidth] / double($micron)}] [expr {[$master getHeight] / double($micron)}] $signal_pins]
  puts "handoff_check: PASS lef"
  exit 0
}

# ===========================================================================
# Timing model in a wrapper
# ===========================================================================

if {$step eq "model"} {
  set corner [setting CORNER]
  set role   [dict get {SS slow TT typical FF fast} $corner]
  set library vfu_top_$role
  set pin_list [read_pin_list $views/vfu_top.pins.csv]

  # The wrapper's port drivers come from the kit
  if {[catch {
    read_liberty [input_file $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_220122.lib.gz]
    read_liberty [input_file $views/$library.lib]
  } message]} {
    fail "$library.lib: $message"
  }
  if {[get_lib_cells -quiet $library/vfu_top] eq ""} {
    fail "$library.lib holds no library $library with a cell vfu_top"
  }

  # Wrapper with the same ports, bus by bus
  set directions {}
  set bus_bits {}
  foreach pin $pin_list {
    lassign $pin name direction
    set base $name
    if {[regexp {^(.+)\[([0-9]+)\]$} $name -> base bit]} {
      dict lappend bus_bits $base $bit
    }
    dict set directions $base $direction
  }
  set declarations {}
  set connections {}
  dict for {base direction} $directions {
    set range ""
    if {[dict exists $bus_bits $base]} {
      set bits [lsort -integer [dict get $bus_bits $base]]
      if {[lindex $bits 0] != 0 || [lindex $bits end] != [llength $bits] - 1} {
        fail "bus $base has bits $bits, not 0 up"
      }
      set range "\[[lindex $bits end]:0\] "
    }
    lappend declarations "  $direction $range$base;"
    lappend connections "    .$base\($base\)"
  }
  set wrapper $out/wrapper.v
  set file [open $wrapper w]
  puts $file "module vfu_top_wrapper ([join [dict keys $directions] {, }]);"
  puts $file [join $declarations \n]
  puts $file "  vfu_top u_top (\n[join $connections ,\n]\n  );"
  puts $file "endmodule"
  close $file

  if {[catch {
    read_verilog $wrapper
    set linked [link_design -no_black_boxes vfu_top_wrapper]
  } message]} {
    fail "wrapper: $message"
  }
  if {!$linked} {
    fail "wrapper did not link to $library"
  }

  set model_pins [lsort [lmap pin [get_pins u_top/*] { string range [get_full_name $pin] 6 end }]]
  set listed_pins [lsort [lmap pin $pin_list { lindex $pin 0 }]]
  if {$model_pins ne $listed_pins} {
    fail "$library.lib has [llength $model_pins] pins, the pin list [llength $listed_pins], or their names differ"
  }

  if {[catch {read_sdc [input_file [setting WRAPPER_SDC]]} message]} {
    fail "wrapper constraints: $message"
  }

  # The top's budgets count from the clock at its reference register, and
  # a balanced tree above it clocks each clock pin that far ahead. Inputs
  # are launched at the register's late arrival and outputs captured at its
  # early one, as in the top's own timing, so the late arrival stands for
  # the pin's early latency and the early arrival for its late latency.
  if {![info exists ::env(REFERENCE_ARRIVALS)] || $::env(REFERENCE_ARRIVALS) eq ""} {
    fail "no budget reference from the netlist at $corner"
  }
  set arrivals $::env(REFERENCE_ARRIVALS)
  set_propagated_clock [all_clocks]
  foreach clock {clk hclk} {
    if {![dict exists $arrivals $clock] || [llength [dict get $arrivals $clock]] != 2} {
      fail "no reference arrival of $clock in: $arrivals"
    }
    lassign [dict get $arrivals $clock] early late
    set_clock_latency -clock $clock -min [expr {-$late}]  [get_pins u_top/$clock]
    set_clock_latency -clock $clock -max [expr {-$early}] [get_pins u_top/$clock]
  }

  set setup_slack [worst_slack -max]
  set hold_slack  [worst_slack -min]
  set report [open $out/model_$corner.rpt w]
  puts $report [captured report_checks -path_delay max -group_path_count 5 -digits 1]
  puts $report [captured report_checks -path_delay min -group_path_count 5 -digits 1]
  close $report

  puts "handoff_check: model $corner setup $setup_slack ps, hold $hold_slack ps"
  puts "handoff_check: PASS model $corner"
  exit 0
}

# ===========================================================================
# Netlist, parasitics and mode constraints
# ===========================================================================

if {$step eq "netlist"} {
  set corner [setting CORNER]
  set mode   [setting MODE]
  set role   [dict get {SS slow TT typical FF fast} $corner]

  if {[catch {
    set libdir $platform/lib/NLDM
    foreach vt {L R SL} {
      read_liberty $libdir/asap7sc7p5t_AO_${vt}VT_${corner}_nldm_211120.lib.gz
      read_liberty $libdir/asap7sc7p5t_INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz
      read_liberty $libdir/asap7sc7p5t_OA_${vt}VT_${corner}_nldm_211120.lib.gz
      read_liberty $libdir/asap7sc7p5t_SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz
      read_liberty $libdir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
    }
    read_liberty [input_file [setting SLICE_LIB]]
  } message]} {
    fail "libraries: $message"
  }

  if {[catch {
    read_verilog [input_file $views/vfu_top.v]
    set linked [link_design -no_black_boxes vfu_top]
  } message]} {
    fail "vfu_top.v: $message"
  }
  if {!$linked} {
    fail "vfu_top.v did not link"
  }
  set slices [llength [get_cells -quiet -filter "ref_name == vfu_slice" *]]
  if {$slices != 8} {
    fail "vfu_top.v holds $slices slices, 8 expected"
  }

  if {[catch {read_spef [input_file $views/vfu_top_$role.spef]} message]} {
    fail "vfu_top_$role.spef: $message"
  }

  # The constraints must read on their own, without the sign-off helper
  set constraints [input_file $views/vfu_top.$mode.sdc]
  if {[catch {read_sdc $constraints} message]} {
    fail "vfu_top.$mode.sdc: $message"
  }
  set file [open $constraints]
  set text [read $file]
  close $file
  if {[regexp {(?:^|\n)\s*source\s} $text]} {
    fail "vfu_top.$mode.sdc sources another file"
  }
  set references [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]+\}\]} $text]]
  foreach reference $references {
    regexp {\{([^\}]+)\}} $reference -> name
    if {[get_pins -quiet $name] eq ""} {
      fail "reference pin $name of vfu_top.$mode.sdc is not in vfu_top.v"
    }
  }
  if {![llength [all_clocks]]} {
    fail "vfu_top.$mode.sdc defines no clock"
  }

  # Early and late arrival at each clock's reference register, for the
  # timing model's wrapper
  set budget_clocks {}
  foreach {match clock name} [regexp -all -inline \
      {\-clock \[get_clocks \{(\S+)\}\][^\n]*?\-reference_pin \[get_pins \{([^\}]+)\}\]} $text] {
    dict set budget_clocks $clock $name
  }
  dict for {clock name} $budget_clocks {
    set arrival [captured report_arrival -digits 2 [get_pins $name]]
    if {![regexp "\\($clock \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $arrival -> early late]} {
      fail "no rising arrival of $clock at $name:\n$arrival"
    }
    puts "handoff_check: reference $mode $corner $clock $early $late"
  }

  # Worst slack of the paths from and to the ports, as the model holds them
  set port_setup {}
  set port_hold {}
  foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    foreach {list property} {port_setup slack_max port_hold slack_min} {
      set slack [get_property $port $property]
      if {[string is double -strict $slack]} {
        lappend $list $slack
      }
    }
  }
  if {![llength $port_setup] || ![llength $port_hold]} {
    fail "no port of vfu_top.v has a slack"
  }

  set setup_slack [worst_slack -max]
  set hold_slack  [worst_slack -min]
  puts [format "handoff_check: netlist %s %s setup %s ps, hold %s ps, ports setup %.1f ps, hold %.1f ps" $mode $corner \
    $setup_slack $hold_slack [tcl::mathfunc::min {*}$port_setup] [tcl::mathfunc::min {*}$port_hold]]
  puts "handoff_check: PASS netlist $mode $corner"
  exit 0
}

fail "unknown step $step"
