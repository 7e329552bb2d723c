# ---------------------------------------------------------------------------
# scan_stitch.tcl
# Scan chains stitched by placed location
# ---------------------------------------------------------------------------

set db    [ord::get_db]
set block [ord::get_db_block]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Clock port behind a clock pin's net, through buffers, inverters and gates
proc clock_port {net} {
  global clock_port_of
  if {[info exists clock_port_of($net)]} {
    return $clock_port_of($net)
  }
  set port ""
  foreach bterm [$net getBTerms] {
    set port [$bterm getName]
  }
  if {$port eq ""} {
    set driver [driver_of $net]
    if {$driver ne ""} {
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} {
        set port [clock_port [[$inst findITerm CLK] getNet]]
      } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
        set port [clock_port [[$inst findITerm A] getNet]]
      }
    }
  }
  set clock_port_of($net) $port
  return $port
}

proc is_flop {inst} {
  return [regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]
}

# Flop that drives a D pin, through buffers only
proc launching_flop {net} {
  while {1} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[is_flop $inst]} {
      return $inst
    }
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
}

# True where a net is driven by a tie cell, directly or through buffers
proc tied_off {net} {
  set driver [driver_of $net]
  if {$driver eq ""} {
    return 1
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[string match TIE* $master]} {
    return 1
  }
  if {[string match BUF* $master]} {
    return [tied_off [[$inst findITerm A] getNet]]
  }
  return 0
}

proc index_of {name} {
  regexp {\[(\d+)\]$} $name -> index
  return $index
}

# ===========================================================================
# Scan flops by clock domain
# ===========================================================================

set domains {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  dict lappend domains [clock_port [[$inst findITerm CLK] getNet]] $inst
}

# The first stage of a synchronizer captures a flop of the other clock. A
# chain must not end there, so such flops are kept away from chain ends.
set first_stages {}
foreach inst [concat {*}[dict values $domains]] {
  set source [launching_flop [[$inst findITerm D] getNet]]
  if {$source eq ""} continue
  set here  [clock_port [[$inst findITerm CLK] getNet]]
  set there [clock_port [[$source findITerm CLK] getNet]]
  if {$here ne $there} {
    dict set first_stages $inst 1
  }
}

# ===========================================================================
# Free scan ports
# ===========================================================================

# Chains of hardened blocks arrive on scan ports that already have loads.
# The rest are this level's own, taken in index order.
set free_inputs {}
foreach bterm [$block getBTerms] {
  if {![string match {scan_in\[*} [$bterm getName]]} continue
  if {[llength [[$bterm getNet] getITerms]] == 0} {
    lappend free_inputs [index_of [$bterm getName]]
  }
}
set free_outputs {}
foreach bterm [$block getBTerms] {
  if {![string match {scan_out\[*} [$bterm getName]]} continue
  if {[tied_off [$bterm getNet]]} {
    lappend free_outputs [index_of [$bterm getName]]
  }
}
set free_inputs  [lsort -integer $free_inputs]
set free_outputs [lsort -integer $free_outputs]
if {$free_inputs ne $free_outputs} {
  error "free scan inputs ($free_inputs) and outputs ($free_outputs) differ"
}

# ===========================================================================
# Chain order
# ===========================================================================

# Each domain's flops are cut into bands of equal count from south to
# north, one band per chain. A chain starts at the west end of its band and
# runs through it in rows, alternately west to east and back. An odd number
# of rows ends it at the east edge, an even number back at the west edge,
# wherever the level's scan outputs are.
set row_height 6.0
set chains {}
foreach {clock count} $scan_chains {
  if {![dict exists $domains $clock]} {
    error "no scan flops on clock $clock"
  }
  set flops {}
  foreach inst [dict get $domains $clock] {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
  set flops [lsort -integer -index 2 $flops]
  set size [expr {double([llength $flops]) / $count}]

  for {set chain 0} {$chain < $count} {incr chain} {
    set band [lrange $flops [expr {round($chain * $size)}] [expr {round(($chain + 1) * $size) - 1}]]
    set height [expr {([lindex $band end 2] - [lindex $band 0 2]) / 1000.0}]
    set rows [expr {max(1, int($height / $row_height))}]
    if {($rows % 2 == 1) != ($scan_exit eq "east")} {
      incr rows
    }
    set per_row [expr {double([llength $band]) / $rows}]
    set order {}
    for {set row 0} {$row < $rows} {incr row} {
      set part [lrange $band [expr {round($row * $per_row)}] [expr {round(($row + 1) * $per_row) - 1}]]
      set part [lsort -integer -index 1 [expr {$row % 2 ? "-decreasing" : "-increasing"}] $part]
      lappend order {*}[lmap flop $part { lindex $flop 0 }]
    }
    if {[dict exists $first_stages [lindex $order end]]} {
      set last [lindex $order end]
      set order [linsert [lrange $order 0 end-1] 0 $last]
    }
    lappend chains $clock $order
  }
}

if {[llength $chains] / 2 != [llength $free_inputs]} {
  error "[expr {[llength $chains] / 2}] chains planned for [llength $free_inputs] free scan ports"
}

# ===========================================================================
# Stitching
# ===========================================================================

set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
foreach {clock order} $chains port $free_inputs {
  set previous [[$block findBTerm "scan_in\[$port\]"] getNet]
  foreach inst $order {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan"]
      [$inst findITerm QN] connect $previous
    }
  }

  # The port keeps a buffer of its own, so the chain's last flop does not
  # drive the outside load.
  set out_net [[$block findBTerm "scan_out\[$port\]"] getNet]
  set driver [driver_of $out_net]
  if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set input [[$driver getInst] findITerm A]
    $input disconnect
    $input connect $previous
  } else {
    if {$driver ne ""} {
      $driver disconnect
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$port"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
    lassign [[lindex $order end] getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
  puts "scan_stitch: chain $port on $clock, [llength $order] flops"
}

# Tie cells left without loads
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} {
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      break
    }
  }
}
