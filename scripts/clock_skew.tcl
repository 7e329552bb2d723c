# ---------------------------------------------------------------------------
# clock_skew.tcl
# Clock arrival at port registers and slice clock pins
# ---------------------------------------------------------------------------

set platform $::env(PLATFORM_DIR)

proc fail {message} {
  puts "clock_skew: FAIL $message"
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

proc optional {name} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return ""
}

# ===========================================================================
# Design
# ===========================================================================

set level  [setting SKEW_LEVEL]
set mode   [setting SKEW_MODE]
set corner [setting SKEW_CORNER]
set window [setting SKEW_WINDOW]
set report [setting SKEW_REPORT]
set_thread_count [setting THREADS]

if {$level ni {vfu_slice vfu_top}} {
  fail "SKEW_LEVEL is $level, not vfu_slice or vfu_top"
}
if {![string is double -strict $window] || $window <= 0} {
  fail "SKEW_WINDOW is $window, not a time in ps"
}

set netlist     [input_file SKEW_NETLIST]
set spef        [input_file SKEW_SPEF]
set constraints [input_file SKEW_SDC]

# The top takes the slice's netlist with its own parasitics in every place,
# or the slice's timing view when SKEW_SLICE_LIB names one.
set slice_view ""
if {$level eq "vfu_top"} {
  if {[optional SKEW_SLICE_LIB] ne ""} {
    set slice_view liberty
    set slice_lib [input_file SKEW_SLICE_LIB]
  } else {
    set slice_view netlist
    set slice_netlist [input_file SKEW_SLICE_NETLIST]
    set slice_spef    [input_file SKEW_SLICE_SPEF]
  }
}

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

  if {$slice_view eq "liberty"} {
    read_liberty $slice_lib
  } elseif {$slice_view eq "netlist"} {
    read_verilog $slice_netlist
  }
  read_verilog $netlist
  link_design $level
} message]} {
  fail $message
}

# ===========================================================================
# Parasitics and constraints
# ===========================================================================

set slices {}
if {$level eq "vfu_top"} {
  set slices [get_cells -quiet -filter "ref_name == vfu_slice" *]
  if {[llength $slices] != 8} {
    fail "[llength $slices] slices linked, 8 expected"
  }
}

# The constraints are read after the parasitics and with the tree marked as
# built, as in the flow's final stage
if {[catch {
  read_spef $spef
  if {$slice_view eq "netlist"} {
    foreach slice $slices {
      read_spef -path [get_full_name $slice] $slice_spef
    }
  }
  set ::clock_tree_built 1
  read_sdc $constraints
  set_propagated_clock [all_clocks]
} message]} {
  fail $message
}

set clock [get_clocks -quiet clk]
if {$clock eq ""} {
  fail "$constraints defines no clock clk"
}
set rise [sta::time_sta_ui [lindex [$clock waveform] 0]]

proc captured {args} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $args} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    fail "$args: $message"
  }
  return $text
}

# A clock wire without parasitics would be timed as if it had no length
set annotation [captured report_parasitic_annotation -report_unannotated]
if {![regexp {Found \d+ unannotated drivers} $annotation]} {
  fail "annotation report not understood:\n[string range $annotation 0 400]"
}
set bare {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} continue
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set port [get_ports -quiet $name]
    if {$port eq ""} {
      fail "unannotated driver $name not found"
    }
    set pin [sta::get_port_pin $port]
  }
  if {[sta::is_clock $pin]} {
    lappend bare $name
  }
}
if {[llength $bare] > 0} {
  fail "[llength $bare] clock drivers without parasitics, such as [lindex $bare 0]"
}

# ===========================================================================
# Arrival
# ===========================================================================

# Arrival of the rising clk edge, taken midway between early and late as
# the port budgets take it, then early and late
proc arrival {pin} {
  set text [captured report_arrival -digits 3 $pin]
  if {![regexp {\(clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    fail "no rising clk arrival at [get_full_name $pin]: [string trim $text]"
  }
  set early [expr {$early - $::rise}]
  set late  [expr {$late - $::rise}]
  return [list [expr {($early + $late) / 2.0}] $early $late]
}

# ===========================================================================
# Bad input
# ===========================================================================

# Every arc of the cell that drives the named pin is made slower, so that
# the pin and all that it clocks arrive later. The early and late derates
# apply to the added delay too, and with 0.95 and 1.05 the pin moves by
# the added delay.
set delayed_pin [optional SKEW_DELAYED_PIN]
if {$delayed_pin ne ""} {
  set added [setting SKEW_ADDED_DELAY]
  set pin [get_pins -quiet $delayed_pin]
  if {$pin eq ""} {
    fail "no pin $delayed_pin to delay"
  }
  set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {[llength $drivers] != 1} {
    fail "[llength $drivers] drivers on the net of $delayed_pin, 1 expected"
  }
  set driver [lindex $drivers 0]
  set before [lindex [arrival $pin] 0]
  set arcs [get_timing_edges -to $driver]
  if {[llength $arcs] == 0} {
    fail "no cell arcs into [get_full_name $driver]"
  }
  foreach arc $arcs {
    set from [get_property $arc from_pin]
    foreach side {min max} {
      foreach edge {rise fall} {
        set delay [get_property $arc delay_${side}_$edge]
        set_assigned_delay -cell -$edge -$side -from $from -to $driver [expr {$delay + $added}]
      }
    }
  }
  set moved [expr {[lindex [arrival $pin] 0] - $before}]
  puts [format "clock_skew: bad input, %s ps added to the arcs into %s, %s moved by %.1f ps" \
          $added [get_full_name $driver] $delayed_pin $moved]
}

# ===========================================================================
# Port registers
# ===========================================================================

# Registers on the rising edge of clk, by instance. Macros, slices and clock
# gates are no registers here.
set registers [dict create]
foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
  set cell [get_property $pin instance]
  if {[get_property $cell is_macro] || [get_property $cell is_memory]} continue
  if {[get_property $cell ref_name] eq "vfu_slice"} continue
  dict set registers [get_full_name $cell] $pin
}
if {[dict size $registers] == 0} {
  fail "no registers on clk"
}

set asynchronous [dict create]
foreach pin [all_registers -async_pins] {
  dict set asynchronous [get_full_name $pin] 1
}

proc owner {name} {
  foreach slice $::slices {
    set prefix [get_full_name $slice]/
    if {[string equal -length [string length $prefix] $prefix $name]} {
      return [get_full_name $slice]
    }
  }
  return ""
}

# Registers whose data come from the inputs or go to the outputs, inside
# the given slice or, with none, outside every slice. Set and clear pins
# carry no data, and a port held by case analysis has no fanout.
proc port_registers {inputs outputs inside} {
  set found [dict create]
  foreach pin [get_fanout -from $inputs -endpoints_only] {
    if {[get_property $pin is_port] || [get_property $pin is_register_clock]} continue
    set name [get_full_name $pin]
    set cell [get_full_name [get_property $pin instance]]
    if {[dict exists $::asynchronous $name] || [owner $cell] ne $inside} continue
    if {[dict exists $::registers $cell]} {
      dict set found $cell [dict get $::registers $cell]
    }
  }
  foreach pin [get_fanin -to $outputs -startpoints_only] {
    if {[get_property $pin is_port] || ![get_property $pin is_register_clock]} continue
    set cell [get_full_name [get_property $pin instance]]
    if {[owner $cell] ne $inside} continue
    if {[dict exists $::registers $cell]} {
      dict set found $cell $pin
    }
  }
  return [dict values $found]
}

# Ports with a budget on clk. The resets have none, and their paths are
# bounded without the clock latency, so the registers that they reach in the
# shift mode are left out.
set clock_ports {}
foreach each [all_clocks] {
  foreach source [get_property $each sources] {
    lappend clock_ports [get_full_name $source]
  }
}

proc budgeted {ports} {
  set found {}
  foreach port $ports {
    if {[get_full_name $port] in $::clock_ports} continue
    if {"clk" in [lmap domain [get_property $port clock_domains] { get_name $domain }]} {
      lappend found $port
    }
  }
  return $found
}

set inputs  [budgeted [all_inputs]]
set outputs [budgeted [all_outputs]]
if {[llength $inputs] == 0 || [llength $outputs] == 0} {
  fail "[llength $inputs] inputs and [llength $outputs] outputs with a budget on clk"
}

proc measured {pins} {
  set found {}
  foreach pin $pins {
    lappend found [list [get_full_name $pin] {*}[arrival $pin]]
  }
  return $found
}

# ===========================================================================
# Groups
# ===========================================================================

# Each group is a list of {pin arrival early late}, judged against its own
# mean. A slice's clock pin leads its registers by the slice's own insertion
# delay, so the slice clock pins and the top's port registers are judged
# apart, and the port registers of both levels are judged together across
# the hierarchy, since every hop between them runs register to register.
set groups {}
set judged {}

set port_pins [measured [port_registers $inputs $outputs ""]]
dict set groups "port registers" $port_pins
lappend judged "port registers"

if {$level eq "vfu_top"} {
  set slice_pins {}
  foreach slice $slices {
    set pin [get_pins -quiet [get_full_name $slice]/clk]
    if {$pin eq ""} {
      fail "no clock pin on [get_full_name $slice]"
    }
    lappend slice_pins [list [get_full_name $pin] {*}[arrival $pin]]
  }
  dict set groups "slice clock pins" $slice_pins
  lappend judged "slice clock pins"

  if {$slice_view eq "netlist"} {
    set inside_pins {}
    set by_slice {}
    foreach slice $slices {
      set name [get_full_name $slice]
      set slice_inputs {}
      foreach pin [get_pins -quiet $name/* -filter "direction == input"] {
        if {[get_full_name $pin] ne "$name/clk"} {
          lappend slice_inputs $pin
        }
      }
      set slice_outputs [get_pins -quiet $name/* -filter "direction == output"]
      set found [measured [port_registers $slice_inputs $slice_outputs $name]]
      if {[llength $found] == 0} {
        fail "no port registers found in $name"
      }
      dict set by_slice $name $found
      set inside_pins [concat $inside_pins $found]
    }
    dict set groups "slice port registers" $inside_pins
    dict set groups "port registers of both levels" [concat $port_pins $inside_pins]
    lappend judged "port registers of both levels"
  }
}

# ===========================================================================
# Figures
# ===========================================================================

proc figures {pins} {
  set times [lmap pin $pins { lindex $pin 1 }]
  set mean [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
  set worst_pin ""
  set worst 0.0
  foreach pin $pins {
    set distance [expr {abs([lindex $pin 1] - $mean)}]
    if {$worst_pin eq "" || $distance > $worst} {
      set worst $distance
      set worst_pin [lindex $pin 0]
    }
  }
  set sorted [lsort -real -index 1 $pins]
  set min [lindex $sorted 0 1]
  set max [lindex $sorted end 1]
  return [dict create count [llength $pins] min $min max $max mean $mean skew [expr {$max - $min}] \
            worst $worst worst_pin $worst_pin sorted $sorted]
}

proc summary {values} {
  format "%d pins, %.1f to %.1f ps, mean %.1f ps, skew %.1f ps, worst %.1f ps from the mean (%s)" \
    [dict get $values count] [dict get $values min] [dict get $values max] [dict get $values mean] \
    [dict get $values skew] [dict get $values worst] [dict get $values worst_pin]
}

set session "$level $mode $corner"
set results [dict create]
dict for {group pins} $groups {
  if {[llength $pins] == 0} {
    fail "$session: no $group found"
  }
  dict set results $group [figures $pins]
}

set out [open $report w]
puts $out "Clock arrival of $level, $mode mode, $corner corner"
puts $out "netlist      $netlist"
puts $out "parasitics   $spef"
if {$slice_view eq "liberty"} {
  puts $out "slice        $slice_lib (timing view)"
} elseif {$slice_view eq "netlist"} {
  puts $out "slice        $slice_netlist, $slice_spef"
}
puts $out "constraints  $constraints"
puts $out "window       $window ps from the mean of each judged group ([join $judged {, }])"
if {$delayed_pin ne ""} {
  puts $out "bad input    $added ps added into [get_full_name $driver], before $delayed_pin"
}
puts $out "\nArrival of the rising clk edge, midway between early and late (ps)\n"

set failures {}
dict for {group values} $results {
  set judgement [expr {$group in $judged ? "judged" : "compared"}]
  puts $out "$group ($judgement): [summary $values]"
  puts "clock_skew: $session $group ($judgement): [summary $values]"
  if {$group in $judged && [dict get $values worst] > $window} {
    lappend failures [format "%s %.1f ps from the mean of the %s" \
                        [dict get $values worst_pin] [dict get $values worst] $group]
  }
}

# Each slice's port registers against its clock pin
if {$slice_view eq "netlist"} {
  puts $out "\nEach slice's clock pin and port registers\n"
  set pin_arrival [dict create]
  foreach pin $slice_pins {
    dict set pin_arrival [lindex $pin 0] [lindex $pin 1]
  }
  dict for {slice pins} $by_slice {
    set values [figures $pins]
    set clock_arrival [dict get $pin_arrival $slice/clk]
    set text [format "%-9s clk %.1f ps, port registers %.1f to %.1f ps, mean %.1f ps (%.1f ps after clk)" \
                $slice $clock_arrival [dict get $values min] [dict get $values max] [dict get $values mean] \
                [expr {[dict get $values mean] - $clock_arrival}]]
    puts $out $text
    puts "clock_skew: $session $text"
  }
}

dict for {group values} $results {
  puts $out "\n$group, earliest first\n"
  puts $out [format "%8s  %7s  %8s  %8s  %s" arrival "to mean" early late pin]
  foreach pin [dict get $values sorted] {
    lassign $pin name arrival early late
    puts $out [format "%8.1f  %+7.1f  %8.1f  %8.1f  %s" $arrival [expr {$arrival - [dict get $values mean]}] \
                 $early $late $name]
  }
}
close $out

if {[llength $failures] > 0} {
  fail "$session: [join $failures {, }], window $window ps (report $report)"
}
puts "clock_skew: PASS $session, every pin of the [join $judged { and the }] within $window ps of its group's mean"
exit 0
