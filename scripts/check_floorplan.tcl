# ---------------------------------------------------------------------------
# check_floorplan.tcl
# Placed design against the floorplan and scan targets
# ---------------------------------------------------------------------------

source flow/libs.tcl
source flow/$level.settings.tcl

set checked [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$results/5_place.odb"}]
read_db $checked

set block  [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set die    [$block getDieArea]
set width  [expr {[$die dx] / $micron}]
set height [expr {[$die dy] / $micron}]

set failures 0
proc verdict {ok item detail} {
  global failures
  if {$ok} {
    puts [format "PASS  %-22s %s" $item $detail]
  } else {
    puts [format "FAIL  %-22s %s" $item $detail]
    incr failures
  }
}

proc um {value} {
  global micron
  return [expr {$value / $micron}]
}

# ===========================================================================
# Limits of each level
# ===========================================================================

# Revision B's slices may reach 65% utilization
set slice_high [dict get {a 60.0 b 65.0} $revision]
set limits [subst {
  vfu_slice {top_layer M6 util_low 48.0 util_high $slice_high macros {fakeram_256x128 8 fakeregfile_128x64 {2 4}}}
  vfu_top   {top_layer M7 util_low 0.0  util_high 100.0 macros {vfu_slice 8}}
}]
set limit [dict get $limits $level]

# ===========================================================================
# Utilization
# ===========================================================================

# Cells, taps and macros over the core, as sign-off counts it
set core [$block getCoreArea]
set used 0.0
set unplaced 0
foreach inst [$block getInsts] {
  set type [[$inst getMaster] getType]
  if {$type in {CORE_SPACER}} continue
  if {![$inst isPlaced]} {
    incr unplaced
  }
  set box [$inst getBBox]
  set used [expr {$used + [$box getDX] * double([$box getDY])}]
}
set utilization [expr {100.0 * $used / ([$core dx] * double([$core dy]))}]
verdict [expr {$unplaced == 0}] placed "$unplaced instances not placed"
verdict [expr {$utilization >= [dict get $limit util_low] && $utilization <= [dict get $limit util_high]}] \
  utilization [format "%.1f%% (bounds %.0f%% to %.0f%%)" $utilization [dict get $limit util_low] [dict get $limit util_high]]

# ===========================================================================
# Macros
# ===========================================================================

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict lappend macros [[$inst getMaster] getName] $inst
  }
}
# Two table macros for each lane, of one or two
dict for {master counts} [dict get $limit macros] {
  set found [expr {[dict exists $macros $master] ? [llength [dict get $macros $master]] : 0}]
  verdict [expr {$found in $counts}] "count $master" "$found (expected [join $counts { or }])"
}

proc sorted_by_x {insts} {
  set ranked [lmap inst $insts { list [lindex [$inst getLocation] 0] $inst }]
  return [lmap entry [lsort -integer -index 0 $ranked] { lindex $entry 1 }]
}

if {$level eq "vfu_slice"} {
  # Banks in one row at the north edge, in mirrored pairs with pins inward
  set banks [sorted_by_x [dict get $macros fakeram_256x128]]
  set wrong {}
  foreach inst $banks expected {MY R0 MY R0 MY R0 MY R0} {
    set gap [um [expr {[$core yMax] - [[$inst getBBox] yMax]}]]
    if {[$inst getOrient] ne $expected || abs($gap) > 0.1} {
      lappend wrong [$inst getName]
    }
  }
  verdict [expr {[llength $wrong] == 0}] "bank row" "off the north edge or turned: [join $wrong]"

  set tables [sorted_by_x [dict get $macros fakeregfile_128x64]]
  set wrong {}
  set bank_bottom [[[lindex $banks 0] getBBox] yMin]
  foreach inst $tables expected [lrange {MY R0 MY R0} 0 [llength $tables]-1] {
    if {[$inst getOrient] ne $expected || [[$inst getBBox] yMax] >= $bank_bottom} {
      lappend wrong [$inst getName]
    }
  }
  verdict [expr {[llength $wrong] == 0}] "table macros" "off the logic band or turned: [join $wrong]"
} else {
  # Two rows of four slices in R0, with channels of at most 12 um
  set slices [dict get $macros vfu_slice]
  set wrong [lmap inst $slices { expr {[$inst getOrient] eq "R0" ? [continue] : [$inst getName]} }]
  verdict [expr {[llength $wrong] == 0}] "slice orientation" "not R0: [join $wrong]"

  set columns [lsort -integer -unique [lmap inst $slices { [$inst getBBox] xMin }]]
  set rows    [lsort -integer -unique [lmap inst $slices { [$inst getBBox] yMin }]]
  set slice_box [[lindex $slices 0] getBBox]
  set gaps {}
  foreach left [lrange $columns 0 end-1] right [lrange $columns 1 end] {
    lappend gaps [um [expr {$right - $left - [$slice_box getDX]}]]
  }
  lappend gaps [um [expr {[lindex $rows 1] - [lindex $rows 0] - [$slice_box getDY]}]]
  set wide [lmap gap $gaps { expr {$gap > 12.0 || $gap <= 0 ? $gap : [continue]} }]
  verdict [expr {[llength $columns] == 4 && [llength $rows] == 2 && [llength $wide] == 0}] \
    "slice array" "[llength $columns] columns, [llength $rows] rows, channels [join $gaps {, }] um"
}

# ===========================================================================
# Keep-outs
# ===========================================================================

# No cell inside a macro's halo
set halo [expr {round($macro_halo * $micron)}]
set intruders 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
  set box [$inst getBBox]
  foreach macro [concat {*}[dict values $macros]] {
    set keep [$macro getBBox]
    if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
        [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
      incr intruders
      break
    }
  }
}
verdict [expr {$intruders == 0}] keep-outs "$intruders cells within $macro_halo um of a macro"

# ===========================================================================
# Pins
# ===========================================================================

# Side of a pin, by the die edge that its shape touches
proc pin_place {bterm} {
  global die
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {[$box xMin] == [$die xMin]} { return [list west $x $y $layer] }
      if {[$box xMax] == [$die xMax]} { return [list east $x $y $layer] }
      if {[$box yMin] == [$die yMin]} { return [list south $x $y $layer] }
      if {[$box yMax] == [$die yMax]} { return [list north $x $y $layer] }
      return [list inside $x $y $layer]
    }
  }
  return [list none 0 0 none]
}

set top_layer  [dict get $limit top_layer]
set top_number [[[$block getTech] findLayer $top_layer] getRoutingLevel]
set high_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set layer [lindex [pin_place $bterm] 3]
  if {$layer eq "none" || [[[$block getTech] findLayer $layer] getRoutingLevel] > $top_number} {
    lappend high_pins [$bterm getName]
  }
}
verdict [expr {[llength $high_pins] == 0}] "pin layers" "[llength $high_pins] pins unplaced or above $top_layer"

if {$level eq "vfu_slice"} {
  # Signal pins on the west and east edges, each east pin level with a west one
  set west_heights {}
  set off_side {}
  set east_pins {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    lassign [pin_place $bterm] side x y
    switch $side {
      west    { dict set west_heights $y 1 }
      east    { lappend east_pins [list [$bterm getName] $y] }
      default { lappend off_side [$bterm getName] }
    }
  }
  verdict [expr {[llength $off_side] == 0}] "pin sides" "[llength $off_side] pins off the west and east edges"
  set unmatched [lmap pin $east_pins { expr {[dict exists $west_heights [lindex $pin 1]] ? [continue] : [lindex $pin 0]} }]
  verdict [expr {[llength $unmatched] == 0}] "pin heights" "[llength $unmatched] east pins with no west pin level with them"
} else {
  # Each interface on its own edge, and west, east and south pins below 90%
  # of revision A's die height, which revision B shares
  set pin_height $base_height
  set east_start [um [expr {[$die xMax]}]]
  set slices [dict get $macros vfu_slice]
  set columns [lsort -integer -unique [lmap inst $slices { [$inst getBBox] xMin }]]
  set west_end    [um [lindex $columns 0]]
  set east_start  [um [expr {[lindex $columns end] + [[[lindex $slices 0] getBBox] getDX]}]]
  set middle_low  [um [expr {[lindex $columns 1] + [[[lindex $slices 0] getBBox] getDX]}]]
  set middle_high [um [lindex $columns 2]]
  set sides {
    pix_*   {west  0 1e9}
    res_*   {east  0 1e9}
    evict_* {north east_start 1e9}
    ahb_*   {south 0 west_end}
    clk     {south middle_low middle_high}
    hclk    {south 0 1e9}
    rst_n   {south 0 1e9}
    hresetn {south 0 1e9}
    scan_*  {south 0 1e9}
  }
  set misplaced {}
  set too_high {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    lassign [pin_place $bterm] side x y
    set x [um $x]
    set y [um $y]
    set rule ""
    dict for {pattern expected} $sides {
      if {[string match $pattern $name]} {
        set rule $expected
        break
      }
    }
    lassign $rule edge low high
    foreach bound {low high} {
      if {![string is double [set $bound]]} {
        set $bound [set [set $bound]]
      }
    }
    set along [expr {$edge in {west east} ? $y : $x}]
    if {$rule eq "" || $side ne $edge || $along < $low || $along > $high} {
      lappend misplaced $name
    }
    if {$side in {west east south} && $y > 0.9 * $pin_height} {
      lappend too_high $name
    }
  }
  verdict [expr {[llength $misplaced] == 0}] "pin sides" "[llength $misplaced] pins off their edge: [lrange $misplaced 0 5]"
  verdict [expr {[llength $too_high] == 0}] "pin ceiling" "[llength $too_high] west, east or south pins above 90% of the height"
}

# ===========================================================================
# Routing layers and supply pins
# ===========================================================================

set signal_top [lindex [split $routing_layers -] 1]
verdict [expr {$signal_top eq $top_layer}] "routing layers" "signal routing $routing_layers, limit $top_layer"

set supply_layers {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      dict set supply_layers [[$box getTechLayer] getName] 1
    }
  }
}
verdict [expr {[dict keys $supply_layers] eq $top_layer}] "supply pins" "on [join [dict keys $supply_layers]]"

# ===========================================================================
# Scan chains
# ===========================================================================

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc clock_of {net} {
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  set driver [driver_of $net]
  if {$driver eq ""} {
    return ""
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    return [clock_of [[$inst findITerm CLK] getNet]]
  }
  if {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
    return [clock_of [[$inst findITerm A] getNet]]
  }
  return ""
}

# Loads of a net that are scan inputs of flops or blocks, or output ports,
# seen through the buffers and inverter pairs that repair may add
proc chain_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI" || ([$master isBlock] && [string match scan_in* $pin])} {
      lappend loads $iterm
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} [$master getName]]} {
      foreach iterm_out [$inst getITerms] {
        if {[$iterm_out isOutputSignal]} {
          lappend loads {*}[chain_loads [$iterm_out getNet]]
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend loads $bterm
    }
  }
  return $loads
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}

set in_chains 0
set broken {}
set mixed {}
set slice_ports 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match {scan_in\[*} $name]} continue
  set loads [chain_loads [$bterm getNet]]
  set into_block 0
  if {[llength $loads] == 1 && [string match *ITerm* [lindex $loads 0]]} {
    set into_block [[[[lindex $loads 0] getInst] getMaster] isBlock]
  }
  if {$into_block} {
    incr slice_ports
    continue
  }
  set clocks {}
  set length 0
  set last ""
  while {1} {
    set sinks [lmap load $loads { expr {[string match *ITerm* $load] && [[$load getMTerm] getName] eq "SI" ? $load : [continue]} }]
    set ports [lmap load $loads { expr {[string match *BTerm* $load] && [string match {scan_out*} [$load getName]] ? $load : [continue]} }]
    if {[llength $sinks] == 1 && [llength $ports] == 0} {
      set flop [[lindex $sinks 0] getInst]
      dict set clocks [clock_of [[$flop findITerm CLK] getNet]] 1
      incr length
      set last $flop
      set loads [chain_loads [[$flop findITerm QN] getNet]]
      if {$length > 100000} break
      continue
    }
    if {[llength $sinks] == 0 && [llength $ports] == 1 && $length > 0} {
      set end [[lindex $ports 0] getName]
    } else {
      set end ""
    }
    break
  }
  if {$end eq ""} {
    lappend broken $name
    continue
  }
  incr in_chains $length
  if {[dict size $clocks] != 1} {
    lappend mixed $name
  }
  puts [format "      chain %-14s %-15s %6d flops on %s" $name $end $length [join [dict keys $clocks]]]
  set capture [driver_of [[$last findITerm D] getNet]]
  if {$capture ne ""} {
    set source [$capture getInst]
    if {[regexp {^(SDFH|DFF)} [[$source getMaster] getName]]} {
      set from [clock_of [[$source findITerm CLK] getNet]]
      if {$from ne [clock_of [[$last findITerm CLK] getNet]]} {
        lappend broken "$name ends on a synchronizer's first stage"
      }
    }
  }
}

set planned [tcl::mathop::+ {*}[dict values $scan_chains]]
set own [expr {[llength [lsearch -all [lmap b [$block getBTerms] { $b getName }] {scan_in\[*}]] - $slice_ports}]
verdict [expr {[llength $broken] == 0}] "chains whole" "broken: [join $broken {, }]"
verdict [expr {$own == $planned}] "chain count" "$own own chains (planned $planned), $slice_ports ports to slices"
verdict [expr {[llength $mixed] == 0}] "chain clocks" "mixing clocks: [join $mixed {, }]"
verdict [expr {$in_chains == $scan_flops}] "chain cover" "$in_chains of $scan_flops scan flops on a chain"

set enable_net [[$block findBTerm scan_en] getNet]
set fanout [llength [$enable_net getITerms]]
verdict [expr {$fanout <= 32}] "scan_en tree" "$fanout loads on the scan_en port net"

# ===========================================================================
# Verdict
# ===========================================================================

if {$failures} {
  puts "check_floorplan: $level FAILED ($failures)"
  exit 1
}
puts "check_floorplan: $level passed"
