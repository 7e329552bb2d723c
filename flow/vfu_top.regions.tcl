# ---------------------------------------------------------------------------
# vfu_top.regions.tcl
# Fences for relay stages, record registers and merges
# ---------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# Cell that drives a pin, if it is logic of that pin alone or a clock gate
# of the one relay stage
proc private_driver {iterm stage} {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    return ""
  }
  set driver ""
  set sinks {}
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      set driver [$other getInst]
    } else {
      lappend sinks [$other getInst]
    }
  }
  if {$driver eq "" || [[$driver getMaster] getType] ne "CORE"} {
    return ""
  }
  set master [[$driver getMaster] getName]
  if {[string match ICG* $master]} {
    foreach sink $sinks {
      if {![string match "$stage*" [$sink getName]]} {
        return ""
      }
    }
    return $driver
  }
  if {[regexp {^(TIE|SDF|DFF)} $master] || [llength $sinks] != 1} {
    return ""
  }
  return $driver
}

# ===========================================================================
# Stages by crossing
# ===========================================================================

# The allocation link runs west to east, the ready and return links east to
# west. Crossing c (between slice columns c-1 and c) holds allocation stage
# c-1 and return stage 3-c, and crossings 2 and 3 hold ready stage 3-c. The
# last ready stage and the last return stage, the register at the west end,
# stand in a box at the east edge of the west region beside the central
# channel. The ready flag fans out through the front end's stall logic to
# every clock gate there, so its last hop is kept short and the wire goes to
# the hop before, which has no logic.
set stages {}
foreach inst [$block getInsts] {
  if {[regexp {^g_(rob|ready|return)_pipe\\?\[(\d+)\\?\]\.} [$inst getName] -> link stage]} {
    dict lappend stages $link $stage
  }
}
foreach link {rob ready} {
  set count [llength [lsort -unique [dict get $stages $link]]]
  if {$count != 3} {
    error "the $link link has $count relay stages, the channels hold 3"
  }
}

set centre_y   [expr {$core_margin + $slice_height + $channel_y / 2.0}]
set west_box   10.0

for {set crossing 0} {$crossing < 4} {incr crossing} {
  if {$crossing == 0} {
    set right  [expr {$west_width - $macro_halo}]
    set left   [expr {$right - $west_box}]
    set members {ready 2 return 3}
  } else {
    set centre_x [expr {$west_width + $crossing * ($slice_width + $channel_x) - $channel_x / 2.0}]
    set left     [expr {$centre_x - $relay_window / 2.0}]
    set right    [expr {$centre_x + $relay_window / 2.0}]
    set members  [list rob [expr {$crossing - 1}] return [expr {3 - $crossing}]]
    if {$crossing > 1} {
      lappend members ready [expr {3 - $crossing}]
    }
  }

  set region [odb::dbRegion_create $block relay_$crossing]
  odb::dbBox_create $region \
    [expr {round($left * $dbu)}] [expr {round(($centre_y - $channel_y / 2.0) * $dbu)}] \
    [expr {round($right * $dbu)}] [expr {round(($centre_y + $channel_y / 2.0) * $dbu)}]
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region relay_$crossing]

  set fenced 0
  foreach inst [$block getInsts] {
    if {![regexp {^g_(rob|ready|return)_pipe\\?\[(\d+)\\?\]\.} [$inst getName] -> link stage]} continue
    if {![dict exists $members $link] || [dict get $members $link] != $stage} continue
    set cells [list $inst]
    foreach pin {D CLK} {
      set iterm [$inst findITerm $pin]
      if {$iterm ne "NULL"} {
        lappend cells [private_driver $iterm [lindex [split [$inst getName] .] 0]]
      }
    }
    foreach cell $cells {
      if {$cell ne "" && [$cell getGroup] eq "NULL"} {
        $group addInst $cell
        incr fenced
      }
    }
  }
  puts "fence: $fenced cells into relay_$crossing"
}

# ===========================================================================
# Record registers
# ===========================================================================

# The slice's record inputs take nearly the whole period inside the slice,
# so dispatch's record registers are fenced into a strip of the west region
# beside the record pins of the slice they feed (u_slice0 north, u_slice4
# south).
set record_pins_low  ""
set record_pins_high ""
foreach mterm [$slice_master getMTerms] {
  if {![string match {record_in*} [$mterm getName]]} continue
  set box [$mterm getBBox]
  foreach {bound edge} [list record_pins_low [$box yMin] record_pins_high [$box yMax]] {
    set value [expr {$edge / double($dbu)}]
    if {[set $bound] eq "" || ($bound eq "record_pins_low" ? $value < [set $bound] : $value > [set $bound])} {
      set $bound $value
    }
  }
}

foreach {row slice_y} [list north [expr {$core_margin + $slice_height + $channel_y}] south $core_margin] {
  set region [odb::dbRegion_create $block record_$row]
  odb::dbBox_create $region \
    [expr {round(($west_width - $macro_halo - $record_strip) * $dbu)}] \
    [expr {round(($slice_y + $record_pins_low) * $dbu)}] \
    [expr {round(($west_width - $macro_halo) * $dbu)}] \
    [expr {round(($slice_y + $record_pins_high) * $dbu)}]
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region record_$row]

  set fenced 0
  foreach inst [$block getInsts] {
    if {[string match "u_front.u_dispatch.record_${row}*" [$inst getName]] && [$inst getGroup] eq "NULL"} {
      $group addInst $inst
      incr fenced
    }
  }
  puts "fence: $fenced record registers into record_$row"
}

# ===========================================================================
# East region
# ===========================================================================

# The merges and the logic in front of their registers are fenced into the
# east region, which a fence closes to all other cells. Without it, global
# placement drags pipeline registers of the front end along the central
# channel into the east region. A strip along the east and north edges stays
# open for the port buffers.
proc fan_in {inst pins} {
  set cone {}
  set queue {}
  foreach pin $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend queue [$iterm getNet]
    }
  }
  set seen {}
  while {$queue ne {}} {
    set queue [lassign $queue net]
    if {[dict exists $seen $net] || [$net getSigType] ne "SIGNAL"} continue
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      set master [$driver getMaster]
      if {[$master getType] ne "CORE" || [$driver getGroup] ne "NULL"} continue
      if {[regexp {^(SDFH|DFF|ICG|TIE)} [$master getName]]} continue
      lappend cone $driver
      foreach input [$driver getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend queue [$input getNet]
        }
      }
    }
  }
  return $cone
}

set registers {}
foreach inst [$block getInsts] {
  if {[regexp {^u_(result|evict)_merge\.} [$inst getName]] && [regexp {^(SDFH|DFF|ICG)} [[$inst getMaster] getName]]} {
    lappend registers $inst
  }
}

# Merge registers that drive a slice pin, directly or through one inverter
# or buffer, each get a box of their own at the west edge of the east region
# beside that pin, because the slice takes nearly the whole period after it.
proc slice_pin_height {net} {
  set cells {}
  for {set hop 0} {$hop < 2} {incr hop} {
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      if {[[[$iterm getInst] getMaster] isBlock]} {
        lassign [$iterm getAvgXY] found x y
        return [list $y $cells]
      }
      lappend sinks [$iterm getInst]
    }
    if {[llength $sinks] != 1 || ![regexp {^(INV|BUF)} [[[lindex $sinks 0] getMaster] getName]]} {
      return ""
    }
    lappend cells [lindex $sinks 0]
    set net [[[lindex $sinks 0] findITerm Y] getNet]
    if {$net eq "NULL"} {
      return ""
    }
  }
  return ""
}

set east_edge [expr {$west_width + 4 * $slice_width + 3 * $channel_x}]
set east_left [expr {round(($east_edge + $macro_halo) * $dbu)}]
set east_top  [expr {round(($die_height - $core_margin - $port_strip) * $dbu)}]
set pin_boxes {}
foreach inst $registers {
  set output [$inst findITerm QN]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
  set found [slice_pin_height [$output getNet]]
  if {$found eq ""} continue
  lassign $found y cells
  set low  [expr {$y - round($pin_box / 2.0 * $dbu)}]
  set high [expr {$y + round($pin_box / 2.0 * $dbu)}]
  set region [odb::dbRegion_create $block [$inst getName]_box]
  odb::dbBox_create $region $east_left $low [expr {$east_left + round($pin_box * $dbu)}] $high
  $region setRegionType INCLUSIVE
  set box_group [odb::dbGroup_create $region [$inst getName]_box]
  foreach cell [concat [list $inst] $cells] {
    $box_group addInst $cell
  }
  lappend pin_boxes [list $low $high]
  puts "fence: [$inst getName] beside its slice pin"
}

# The east region less the pin boxes
set region [odb::dbRegion_create $block east_units]
odb::dbBox_create $region [expr {$east_left + round($pin_box * $dbu)}] [expr {round($core_margin * $dbu)}] \
  [expr {round(($die_width - $core_margin - $port_strip) * $dbu)}] $east_top
set from [expr {round($core_margin * $dbu)}]
foreach box [lsort -integer -index 0 $pin_boxes] {
  lassign $box low high
  if {$low > $from} {
    odb::dbBox_create $region $east_left $from [expr {$east_left + round($pin_box * $dbu)}] $low
  }
  set from [expr {max($from, $high)}]
}
odb::dbBox_create $region $east_left $from [expr {$east_left + round($pin_box * $dbu)}] $east_top
$region setRegionType INCLUSIVE
set group [odb::dbGroup_create $region east_units]

set members {}
foreach inst $registers {
  foreach cell [concat [list $inst] [fan_in $inst {D ENA}]] {
    dict set members $cell 1
  }
}

# Logic shared with loads outside the merges stays unfenced
set pruned 1
while {$pruned} {
  set pruned 0
  dict for {cell flag} $members {
    if {$cell in $registers} continue
    foreach iterm [$cell getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach sink [[$iterm getNet] getITerms] {
        if {[$sink isOutputSignal] || [dict exists $members [$sink getInst]]} continue
        dict unset members $cell
        set pruned 1
        break
      }
    }
  }
}

set fenced 0
dict for {cell flag} $members {
  if {[$cell getGroup] eq "NULL"} {
    $group addInst $cell
    incr fenced
  }
}
puts "fence: $fenced cells of the merges into east_units"
