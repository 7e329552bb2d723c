# ---------------------------------------------------------------------------
# vfu_slice.pre_place.tcl
# Port buffers and scan chain ends fenced beside their pins
# ---------------------------------------------------------------------------

set block [ord::get_db_block]
set die   [$block getDieArea]

# Edge tile that holds a pin's height
proc pin_tile {block side y} {
  foreach group [$block getGroups] {
    if {![string match ${side}_outputs_* [$group getName]]} continue
    foreach box [[$group getRegion] getBoundaries] {
      if {$y >= [$box yMin] && $y < [$box yMax]} {
        return $group
      }
    }
  }
  return NULL
}

# The output tiles were filled at the floorplan, before the port buffers
# were added and before the scan chains were stitched. Each output's buffer,
# and the last flop of each chain with its buffers, join the tile of the
# pin, so that nothing on a 130 ps hop is left outside the strip.
set fenced 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getSigType] ne "SIGNAL"} continue
  set box  [$bterm getBBox]
  set side [expr {[$box xMin] == [$die xMin] ? "west" : "east"}]
  set tile [pin_tile $block $side [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {$tile eq "NULL"} {
    error "output [$bterm getName] has no tile along the $side edge"
  }

  set net [$bterm getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} break
    set master [[$driver getMaster] getName]
    if {![regexp {^(SDFH|DFF|BUF|INV|HB)} $master]} break
    if {[$driver getGroup] eq "NULL"} {
      $tile addInst $driver
      incr fenced
    }
    if {[regexp {^(SDFH|DFF)} $master]} break
    set net [[$driver findITerm A] getNet]
  }
}
puts "pre_place: $fenced port buffers and chain ends fenced beside their pins"
