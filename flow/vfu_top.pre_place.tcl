# ---------------------------------------------------------------------------
# vfu_top.pre_place.tcl
# Core scan chains reordered by region
# ---------------------------------------------------------------------------

# The stitch snakes each chain's band across the whole die, so every row
# adds two scan hops of some 850 um between the west and east regions. The
# scan inputs are timed in the functional mode too, and these hops pull
# flops of the front end across the die. The chains of the core clock are
# therefore reordered here: most stay in the west region, and the rest
# reach the east region through the relay stages at the channel crossings,
# so that no hop is longer than a crossing apart.

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

proc sink_pin {net name} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq $name && ![$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc driver_pin {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Serpentine order of flops {inst x y} in rows of 6 um, from low to high y
# or the other way round
proc serpentine {flops direction} {
  set flops [lsort -integer -index 2 {*}[expr {$direction eq "down" ? "-decreasing" : ""}] $flops]
  set order {}
  set row {}
  set row_start ""
  set flip 0
  foreach flop $flops {
    if {$row_start eq "" || abs([lindex $flop 2] - $row_start) > 6.0 * $::dbu} {
      if {$row ne {}} {
        lappend order {*}[lsort -integer -index 1 {*}[expr {$flip ? "-decreasing" : ""}] $row]
        set flip [expr {!$flip}]
      }
      set row {}
      set row_start [lindex $flop 2]
    }
    lappend row $flop
  }
  lappend order {*}[lsort -integer -index 1 {*}[expr {$flip ? "-decreasing" : ""}] $row]
  return [lmap flop $order { lindex $flop 0 }]
}

# ===========================================================================
# Own chains as stitched
# ===========================================================================

set east_edge [expr {round(($west_width + 4 * $slice_width + 3 * $channel_x) * $dbu)}]
set west_edge [expr {round($west_width * $dbu)}]

# Port buffers stand between a chain and its ports
proc past_buffers {net} {
  while {[sink_pin $net SI] eq ""} {
    set next ""
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "A" && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set next [[[$iterm getInst] findITerm Y] getNet]
      }
    }
    if {$next eq ""} {
      return $net
    }
    set net $next
  }
  return $net
}

proc last_buffer {net} {
  set buffer ""
  while {[set driver [driver_pin $net]] ne ""} {
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} break
    set buffer $inst
    set net [[$inst findITerm A] getNet]
  }
  return $buffer
}

set chains {}
set chain_inputs {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> port]} continue
  set net [past_buffers [$bterm getNet]]
  dict set chain_inputs $port $net
  set order {}
  while {[set si [sink_pin $net SI]] ne ""} {
    set inst [$si getInst]
    if {[[$inst getMaster] getType] ne "CORE"} break
    lappend order $inst
    set net [[$inst findITerm QN] getNet]
  }
  if {$order ne {}} {
    dict set chains $port $order
  }
}

# Core chains are those that reach east of the west region. Registers of
# the merges belong to the east region, wherever the first placement left
# them, and all others but the relay stages to the west region.
set core_ports {}
set west_flops {}
set east_flops {}
set relay_flops {}
foreach port [lsort -integer [dict keys $chains]] {
  set far 0
  foreach inst [dict get $chains $port] {
    if {[lindex [$inst getLocation] 0] >= $west_edge} {
      set far 1
      break
    }
  }
  if {!$far} continue
  lappend core_ports $port
  foreach inst [dict get $chains $port] {
    lassign [$inst getLocation] x y
    set group [$inst getGroup]
    if {$group ne "NULL" && [regexp {^relay_([1-3])$} [$group getName] -> crossing]} {
      dict lappend relay_flops $crossing [list $inst $x $y]
    } elseif {[regexp {^u_(result|evict)_merge\.} [$inst getName]] || $x >= $east_edge} {
      lappend east_flops [list $inst $x $y]
    } else {
      lappend west_flops [list $inst $x $y]
    }
  }
}

# ===========================================================================
# New order
# ===========================================================================

# Revision B's netlist already holds the chains of revision A's placement,
# which must stay as they are, so that the two differ only in buffers and
# cell sizes. They are compared with that order and not stitched again.
if {$revision eq "b"} {
  set stitched [open $::env(SCAN_ORDER)]
  while {[gets $stitched line] >= 0} {
    set port [lindex $line 0]
    set found [expr {[dict exists $chains $port] ? [lmap inst [dict get $chains $port] { $inst getName }] : {}}]
    if {$found ne [lrange $line 1 end]} {
      error "chain $port differs from revision A's order"
    }
  }
  close $stitched
  puts "scan order: [dict size $chains] chains as in revision A"
  set core_ports {}
  set orders {}
} else {
  set total [expr {[llength $west_flops] + [llength $east_flops]}]
  set east_count [expr {max(1, round([llength $core_ports] * [llength $east_flops] / double($total)))}]
  set west_count [expr {[llength $core_ports] - $east_count}]

  # Each east chain ends on a few west flops at the south edge, so that its
  # last hop to the scan output beside the register file is short.
  set tail_count 16
  set west_flops [lsort -integer -index 2 $west_flops]
  set tails {}
  for {set chain 0} {$chain < $east_count} {incr chain} {
    set tail [lrange $west_flops 0 [expr {$tail_count - 1}]]
    set west_flops [lrange $west_flops $tail_count end]
    lappend tails [lmap flop [lsort -integer -index 1 -decreasing $tail] { lindex $flop 0 }]
  }

  # West chains in bands from south to north
  set size [expr {double([llength $west_flops]) / $west_count}]
  set orders {}
  for {set chain 0} {$chain < $west_count} {incr chain} {
    set band [lrange $west_flops [expr {round($chain * $size)}] [expr {round(($chain + 1) * $size) - 1}]]
    lappend orders [serpentine $band up]
  }

  # East chains: out through the crossings, a band of the east region from
  # the central channel outwards, and back through the crossings
  set centre_y [expr {round(($core_margin + $slice_height + $channel_y / 2.0) * $dbu)}]
  set east_flops [lsort -integer -index 2 $east_flops]
  set size [expr {double([llength $east_flops]) / $east_count}]
  set legs [expr {2 * $east_count}]
  for {set chain 0} {$chain < $east_count} {incr chain} {
    set band [lrange $east_flops [expr {round($chain * $size)}] [expr {round(($chain + 1) * $size) - 1}]]
    set middle [lindex $band [expr {[llength $band] / 2}] 2]
    set direction [expr {$middle < $centre_y ? "down" : "up"}]

    set outward {}
    set homeward {}
    foreach crossing {1 2 3} {
      set flops [lsort -integer -index 1 [dict get $relay_flops $crossing]]
      set share [expr {double([llength $flops]) / $legs}]
      set out  [lrange $flops [expr {round(2 * $chain * $share)}] [expr {round((2 * $chain + 1) * $share) - 1}]]
      set back [lrange $flops [expr {round((2 * $chain + 1) * $share)}] [expr {round((2 * $chain + 2) * $share) - 1}]]
      lappend outward {*}[lmap flop $out { lindex $flop 0 }]
      set homeward [concat [lmap flop [lreverse $back] { lindex $flop 0 }] $homeward]
    }
    lappend orders [concat $outward [serpentine $band $direction] $homeward [lindex $tails $chain]]
  }

  # A chain must not end at the first stage of a synchronizer, which captures
  # a flop of the other clock. Such a flop goes to the front instead.
  proc clock_root {net} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_pin $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return [clock_root [[$inst findITerm CLK] getNet]]
    }
    if {[regexp {^(BUF|INV|HB)} $master]} {
      return [clock_root [[$inst findITerm A] getNet]]
    }
    return ""
  }

  proc first_stage {inst} {
    set net [[$inst findITerm D] getNet]
    while {[set driver [driver_pin $net]] ne ""} {
      set source [$driver getInst]
      set master [[$source getMaster] getName]
      if {[regexp {^(SDFH|DFF)} $master]} {
        set there [clock_root [[$source findITerm CLK] getNet]]
        return [expr {$there ne "" && $there ne [clock_root [[$inst findITerm CLK] getNet]]}]
      }
      if {![regexp {^(BUF|HB)} $master]} {
        return 0
      }
      set net [[$source findITerm A] getNet]
    }
    return 0
  }

  set orders [lmap order $orders {
    expr {[first_stage [lindex $order end]] ? [linsert [lrange $order 0 end-1] 0 [lindex $order end]] : $order}
  }]
}

# ===========================================================================
# Restitching
# ===========================================================================

foreach port $core_ports order $orders {
  set buffer [last_buffer [[$block findBTerm "scan_out\[$port\]"] getNet]]
  if {$buffer eq ""} {
    error "scan_out\[$port\] has no port buffer"
  }

  # Registers held as they are (the reset synchronizers) still move in the
  # chain, which rewires only their scan input.
  set previous [dict get $chain_inputs $port]
  foreach inst $order {
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    $inst setDoNotTouch $held
    set previous [[$inst findITerm QN] getNet]
  }
  set input [$buffer findITerm A]
  $input disconnect
  $input connect $previous
  puts "scan order: chain $port, [llength $order] flops"
}
