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
set strip [expr {round($port_strip * $dbu)}]
set low   [expr {round(($pin_band_low - 2.0) * $dbu)}]
set high  [expr {round(($pin_band_high + 2.0) * $dbu)}]
set left  [expr {round($core_margin * $dbu)}]
set right [expr {round(($die_width - $core_margin) * $dbu)}]
set die   [$block getDieArea]

foreach side {west east} {
  set region [odb::dbRegion_create $block ${side}_outputs]
  if {$side eq "west"} {
    odb::dbBox_create $region $left $low [expr {$left + $strip}] $high
  } else {
    odb::dbBox_create $region [expr {$right - $strip}] $low $right $high
  }
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region ${side}_outputs]

  set fenced 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [$bterm getSigType] ne "SIGNAL"} continue
    set box [$bterm getBBox]
    set on_side [expr {$side eq "west" ? [$box xMin] == [$die xMin] : [$box xMax] == [$die xMax]}]
    if {!$on_side} continue
    foreach inst [source_flop [$bterm getNet]] {
      if {[$inst getGroup] eq "NULL"} {
        $group addInst $inst
        incr fenced
      }
    }
  }
  puts "regions: $fenced cells fenced along the $side edge"
}
