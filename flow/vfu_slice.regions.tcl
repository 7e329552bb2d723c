# ---------------------------------------------------------------------------
# vfu_slice.regions.tcl
# Port registers fenced next to their edge
# ---------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# Flop that drives a net, through buffers and inverters, with the cells on
# the way
proc source_flop {net} {
  set cells {}
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return {}
    }
    lappend cells $driver
    set master [[$driver getMaster] getName]
    if {[regexp {^(SDFH|DFF)} $master]} {
      return $cells
    }
    if {![regexp {^(BUF|INV|HB)} $master]} {
      return {}
    }
    set net [[$driver findITerm A] getNet]
  }
  return {}
}

# ===========================================================================
# Output registers
# ===========================================================================

# Every output is registered at its source, and a hop leaves the driving
# slice only 130 ps. The registers of each edge's outputs are fenced into a
# strip along that edge, so the width of the slice falls on the input side,
# which has 510 ps. East: record, result and eviction streams, reset and
# scan. West: credits and the eviction ready.
#
# One strip for a whole edge let a register settle up to 90 um north or
# south of its pin, wherever its own logic pulled it. The strip is
# therefore cut into tiles of a few pins each, from south to north, and
# each register is fenced into the tile that holds its pin.
set strip [expr {round($port_strip * $dbu)}]
set low   [expr {round(($pin_band_low - 2.0) * $dbu)}]
set high  [expr {round(($pin_band_high + 2.0) * $dbu)}]
set left  [expr {round($core_margin * $dbu)}]
set right [expr {round(($die_width - $core_margin) * $dbu)}]
set die   [$block getDieArea]

foreach side {west east} {
  set pins {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [$bterm getSigType] ne "SIGNAL"} continue
    set box [$bterm getBBox]
    set on_side [expr {$side eq "west" ? [$box xMin] == [$die xMin] : [$box xMax] == [$die xMax]}]
    if {$on_side} {
      lappend pins [list $bterm [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  set pins [lsort -integer -index 1 $pins]

  if {$side eq "west"} {
    set x0 $left
    set x1 [expr {$left + $strip}]
  } else {
    set x0 [expr {$right - $strip}]
    set x1 $right
  }

  set fenced 0
  set tiles  0
  set bottom $low
  for {set first 0} {$first < [llength $pins]} {incr first $port_tile_pins} {
    set last [expr {min($first + $port_tile_pins, [llength $pins]) - 1}]
    if {$last == [llength $pins] - 1} {
      set top $high
    } else {
      set top [expr {([lindex $pins $last 1] + [lindex $pins [expr {$last + 1}] 1]) / 2}]
    }
    set name ${side}_outputs_$tiles
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region $x0 $bottom $x1 $top
    $region setRegionType INCLUSIVE
    set group [odb::dbGroup_create $region $name]

    foreach pin [lrange $pins $first $last] {
      foreach inst [source_flop [[lindex $pin 0] getNet]] {
        if {[$inst getGroup] eq "NULL"} {
          $group addInst $inst
          incr fenced
        }
      }
    }
    set bottom $top
    incr tiles
  }
  puts "regions: $fenced cells fenced along the $side edge in $tiles tiles"
}
