# ---------------------------------------------------------------------------
# vfu_top.clock.tcl
# Core clock H-tree through the channels
# ---------------------------------------------------------------------------

set block  [ord::get_db_block]
set dbu    [[ord::get_db_tech] getDbUnitsPerMicron]
set trunk  [[ord::get_db] findMaster $clock_root_buffer]

proc port_net {name} {
  return [[[ord::get_db_block] findBTerm $name] getNet]
}

# Moves a pin to another net. Cells held as they are (the reset
# synchronizers) are let go for the move alone.
proc reconnect {iterm net} {
  set inst [$iterm getInst]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  $inst setDoNotTouch $held
}

# Buffer of the trunk at (x, y) um, fed from a net; returns its output net.
# The tree builder moves buffers that it finds on a clock, so the trunk is
# held in place until the trees below the taps stand.
set trunk_buffers {}
proc trunk_buffer {name x y input {group ""}} {
  global block dbu trunk core_margin site_width row_height trunk_buffers
  set inst [odb::dbInst_create $block $trunk clock_${name}_buffer]
  lappend trunk_buffers $inst
  set x [expr {round($x / $site_width) * $site_width}]
  set y [expr {$core_margin + round(($y - $core_margin) / $row_height) * $row_height}]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  if {$group ni {"" NULL}} {
    $group addInst $inst
  }
  [$inst findITerm A] connect $input
  set net [odb::dbNet_create $block clock_$name]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  return $net
}

# ===========================================================================
# Trunk
# ===========================================================================

# The root stands at the crossing of the central channels, fed up the
# central vertical channel from the clk pin. Each arm of the H runs along
# the central horizontal channel with a repeater halfway, and every tap sits
# behind the same number of trunk buffers.
set centre_x [expr {$west_width + 2 * ($slice_width + $channel_x) - $channel_x / 2.0}]
set centre_y [expr {$core_margin + $slice_height + $channel_y / 2.0}]
set pitch    [expr {$slice_width + $channel_x}]

# The east tap joins the fence of the east region, where one was made
set east_group [$block findGroup east_units]

set clock_sinks {}
foreach iterm [[port_net clk] getITerms] {
  lappend clock_sinks $iterm
}

set feed   [trunk_buffer pin    $centre_x [expr {$core_margin + 1.0}] [port_net clk]]
set feed   [trunk_buffer rise   $centre_x [expr {$centre_y / 2.0}] $feed]
set centre [trunk_buffer centre $centre_x $centre_y $feed]

set west [trunk_buffer west_arm [expr {$centre_x - $pitch / 2.0}] $centre_y $centre]
set west [trunk_buffer west     [expr {$centre_x - $pitch}] $centre_y $west]
set east [trunk_buffer east_arm [expr {$centre_x + $pitch / 2.0}] $centre_y $centre]
set east [trunk_buffer east     [expr {$centre_x + $pitch}] $centre_y $east]

# Taps: the west region with the slices of column 0, crossing 1 with
# column 1, crossing 3 with columns 2 and 3, and the east region. The inner
# taps take two buffers in place of the outer taps' repeater and wire.
set outer_x [expr {($west_width - $macro_halo) / 2.0}]
set tap_west  [trunk_buffer tap_west_arm [expr {($outer_x + $centre_x - $pitch) / 2.0}] $centre_y $west]
set tap_west  [trunk_buffer tap_west     $outer_x $centre_y $tap_west]
set tap_inner_west [trunk_buffer tap_inner_west_pad [expr {$centre_x - $pitch}] [expr {$centre_y + 2.0}] $west]
set tap_inner_west [trunk_buffer tap_inner_west     [expr {$centre_x - $pitch}] [expr {$centre_y - 2.0}] $tap_inner_west]
set tap_inner_east [trunk_buffer tap_inner_east_pad [expr {$centre_x + $pitch}] [expr {$centre_y + 2.0}] $east]
set tap_inner_east [trunk_buffer tap_inner_east     [expr {$centre_x + $pitch}] [expr {$centre_y - 2.0}] $tap_inner_east]

set east_x [expr {$die_width - $core_margin - $port_strip - 4.0}]
set tap_east  [trunk_buffer tap_east_arm [expr {($east_x + $centre_x + $pitch) / 2.0}] $centre_y $east]
set tap_east  [trunk_buffer tap_east     $east_x $centre_y $tap_east $east_group]

# ===========================================================================
# Sinks onto the taps
# ===========================================================================

set column_1 [expr {$west_width + $pitch}]
set column_2 [expr {$west_width + 2 * $pitch}]
set east_edge [expr {$west_width + 4 * $slice_width + 3 * $channel_x}]

foreach iterm $clock_sinks {
  set inst [$iterm getInst]
  lassign [$inst getLocation] x y
  set x [expr {$x / double($dbu)}]
  set group [$inst getGroup]
  set group [expr {$group eq "NULL" ? "" : [$group getName]}]
  if {$group in {relay_2 relay_3}} {
    set tap $tap_inner_east
  } elseif {$group eq "relay_1"} {
    set tap $tap_inner_west
  } elseif {$x < $column_1 - $channel_x} {
    set tap $tap_west
  } elseif {$x < $column_2 - $channel_x} {
    set tap $tap_inner_west
  } elseif {$x < $east_edge} {
    set tap $tap_inner_east
  } else {
    set tap $tap_east
  }
  reconnect $iterm $tap
}

# ===========================================================================
# Trees below the taps
# ===========================================================================

# The builder takes the held trunk as it stands and builds below each tap,
# through the clock gates, and the small tree of hclk on its own.
set taps [list $tap_west $tap_inner_west $tap_inner_east $tap_east]

clock_tree_synthesis \
  -buf_list $clock_buffers \
  -max_skew $clock_max_skew

foreach inst $trunk_buffers {
  $inst setPlacementStatus PLACED
}

# ===========================================================================
# Tap balance
# ===========================================================================

# The slices' own insertion delay, the middle of the earliest and latest
# register of the slice's timing view, counts on top of their clock pins.
set view [open $::env(SLICE_LIB)]
set text [read $view]
close $view
set insertion {}
foreach kind {min max} {
  set pattern [string cat "timing_type : ${kind}_clock_tree_path;" {\s*cell_rise\([^)]*\)\s*.\s*values\("([0-9.]+)}]
  regexp $pattern $text -> value
  lappend insertion $value
}
set slice_insertion [expr {([lindex $insertion 0] + [lindex $insertion 1]) / 2.0}]

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Clock arrivals of the registers below a tap
proc tap_arrivals {tap} {
  set arrivals {}
  foreach net [concat [list $tap] [clock_leaves $tap]] {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] isBlock]} continue
      set pin [sta::db_to_sta_pin $iterm]
      if {[get_property $pin is_register_clock]} {
        lappend arrivals [get_property $pin arrival_max_rise]
      }
    }
  }
  return $arrivals
}

proc mean {values} {
  return [expr {[llength $values] ? [tcl::mathop::+ {*}$values] / double([llength $values]) : 0.0}]
}

# Nets of the tree below a tap, through buffers and clock gates
proc clock_leaves {net} {
  set nets {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      set out [[$inst findITerm Y] getNet]
    } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      set out [[$inst findITerm GCLK] getNet]
    } else {
      continue
    }
    if {$out ne "NULL"} {
      lappend nets $out {*}[clock_leaves $out]
    }
  }
  return $nets
}

# Buffer put in front of a pin, beside it
proc pad_pin {iterm name} {
  global block pad
  set inst [$iterm getInst]
  set upstream [$iterm getNet]
  set buffer [odb::dbInst_create $block $pad ${name}_buffer]
  $buffer setLocation {*}[$inst getLocation]
  $buffer setPlacementStatus PLACED
  if {[$inst getGroup] ne "NULL"} {
    [$inst getGroup] addInst $buffer
  }
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  reconnect $iterm $net
  [$buffer findITerm A] connect $upstream
  [$buffer findITerm Y] connect $net
}

# Early taps get buffers in front of their tap buffer, one at a time, until
# their registers stand within a buffer's delay of the latest tap. A pad
# adds about 24 ps at SS, so a tap nearer the latest than that would pass
# it, and the taps would then climb in turn.
set pad [[ord::get_db] findMaster [lindex $clock_buffers 0]]
set pad_delay 24.0
for {set round 0} {$round < 12} {incr round} {
  set arrivals [lmap tap $taps { mean [tap_arrivals $tap] }]
  set latest [tcl::mathfunc::max {*}$arrivals]
  puts "clock taps: [lmap tap $taps arrival $arrivals { format {%s %.1f} [$tap getName] $arrival }]"
  set padded 0
  foreach tap $taps arrival $arrivals {
    if {$latest - $arrival < $pad_delay} continue
    set driver [[$tap getFirstOutput] getInst]
    pad_pin [$driver findITerm A] "[$driver getName]_pad$round"
    incr padded
  }
  if {!$padded} break
  estimate_parasitics -placement
}

# In revision B the builder hung the clock pin of u_slice4 on a leaf buffer
# 115 um down a branch of the west tap's shared net. Routed, that branch gave
# the leaf's input a slew of 161 ps, and the pin was clocked 45 ps after the
# other slices' (run revb-3). Each slice's leaf buffer that drives its clock
# pin alone is therefore moved beside its own driver, to drive the long wire
# by itself, and every slice clock pin gets a buffer of its own beside it,
# so that the slew at the pin stays sharp.
#
# The slices of column 0 are fed from the trunk's west arm instead, by a
# leaf placed in the channel beside the slice's west edge. Their straight
# runs from the west tap's tree lie along the west region's east edge, whose
# vertical tracks the region's own wiring mostly takes, and the router took
# u_slice4's feed 355 um round the die's north-west for a 129 um run (run
# revb-6). From the channel the lower slice's wire runs down over the slice
# on M7, which the slice leaves free, and round its corner to the pin. These
# leaves stand two buffers earlier in the tree, and the balance below pads
# them up to the target.
if {$revision eq "b"} {
  set west_arm   [$block findNet clock_tap_west_arm]
  set channel_lo [expr {$core_margin + $slice_height}]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set iterm [$inst findITerm clk]
    set net [$iterm getNet]
    set leaf [[$net getFirstOutput] getInst]
    set driver [[[$leaf findITerm A] getNet] getFirstOutput]
    set box [$iterm getBBox]
    set pin_x [expr {[$box xMin] / double($dbu)}]
    set pin_y [expr {[$box yMin] / double($dbu)}]
    set west_column [expr {abs($pin_x - $west_width) < 1.0}]
    if {[llength [$net getITerms]] == 2 && [string match BUF* [[$leaf getMaster] getName]] && $driver ne "NULL"} {
      if {$west_column} {
        reconnect [$leaf findITerm A] $west_arm
        set y [expr {$pin_y < $channel_lo ? $channel_lo + $row_height : $channel_lo + $channel_y - 2 * $row_height}]
        $leaf setLocation [expr {round(round(($west_width + 4.0) / $site_width) * $site_width * $dbu)}] \
          [expr {round($y * $dbu)}]
        puts "clock slices: [$leaf getName] of [$inst getName] hung on [$west_arm getName] in the channel"
      } else {
        $leaf setLocation {*}[[$driver getInst] getLocation]
        puts "clock slices: [$leaf getName] of [$inst getName] moved beside [[$driver getInst] getName]"
      }
    }
    pad_pin $iterm "[$inst getName]_clock_pin"
    set box    [$iterm getBBox]
    set buffer [$block findInst "[$inst getName]_clock_pin_buffer"]
    $buffer setLocation [expr {[$box xMin] - [[$buffer getMaster] getWidth]}] \
      [expr {round($core_margin * $dbu) + round(([$box yMin] - $core_margin * $dbu) / ($row_height * $dbu)) * round($row_height * $dbu)}]
  }
  estimate_parasitics -placement
}

# Each slice's registers, its clock pin plus its insertion delay, are
# brought up to the mean of the top's registers the same way.
set registers {}
foreach tap $taps {
  lappend registers {*}[tap_arrivals $tap]
}
set target [mean $registers]
for {set round 0} {$round < 12} {incr round} {
  set padded 0
  set report {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set iterm [$inst findITerm clk]
    set arrival [expr {[get_property [sta::db_to_sta_pin $iterm] arrival_max_rise] + $slice_insertion}]
    lappend report [format {%s %.1f} [$inst getName] $arrival]
    if {$target - $arrival < 12.0} continue
    pad_pin $iterm "[$inst getName]_clock_pad$round"
    # In revision B a pad stands beside the slice's pin buffer, at the pin,
    # not at the slice's origin, where it joined the channel crossing's
    # clock buffers (run sign-off-top-revb-3).
    if {$revision eq "b"} {
      set pin_buffer [$block findInst "[$inst getName]_clock_pin_buffer"]
      [$block findInst "[$inst getName]_clock_pad${round}_buffer"] setLocation {*}[$pin_buffer getLocation]
    }
    incr padded
  }
  puts "clock slices: target [format %.1f $target], $report"
  if {!$padded} break
  estimate_parasitics -placement
}

# Port registers that the trees left early get their own pad buffers, so
# that they stand within the port window of the mean of their group
set port_registers {}
foreach port [get_ports -filter "direction == input"] {
  if {[regexp {^(scan_|ahb_|clk$|hclk$|rst_n$|hresetn$)} [get_full_name $port]]} continue
  foreach path [find_timing_paths -from $port -path_delay max -group_path_count 2000 -endpoint_path_count 1] {
    lappend port_registers [get_cells -quiet -of_objects [get_property $path endpoint]]
  }
}
foreach port [get_ports -filter "direction == output"] {
  if {[regexp {^(scan_|ahb_)} [get_full_name $port]]} continue
  foreach path [find_timing_paths -to $port -path_delay max -group_path_count 2000 -endpoint_path_count 2000] {
    lappend port_registers [get_cells -quiet -of_objects [get_property $path startpoint]]
  }
}
set clock_pins {}
foreach cell [lsort -unique [lmap cell $port_registers { get_full_name $cell }]] {
  set pin [get_pins -quiet "[string map {[ \\[ ] \\]} $cell]/CLK"]
  if {$pin ne "" && ![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend clock_pins $pin
  }
}

# A pad buffer beside a register adds about 30 ps at SS, so each early
# register gets its share in one pass, rounded down.
set arrivals [lmap pin $clock_pins { get_property $pin arrival_max_rise }]
set target [mean $arrivals]
set padded 0
foreach pin $clock_pins arrival $arrivals {
  set iterm [sta::sta_to_db_pin $pin]
  for {set count 0} {$count < int(($target - $arrival) / 30.0)} {incr count} {
    pad_pin $iterm "[[$iterm getInst] getName]_clock_pad$count"
    incr padded
  }
}
puts [format "clock port registers: %d, mean %.1f, from %.1f to %.1f, %d pads" [llength $clock_pins] \
  $target [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $padded]
