# ---------------------------------------------------------------------------
# vfu_top.macros.tcl
# Two rows of four slices
# ---------------------------------------------------------------------------

set block [ord::get_db_block]

set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "vfu_slice"} {
    lappend slices [$inst getName]
  }
}
set slices [lsort -dictionary $slices]
if {[llength $slices] != 8} {
  error "expected 8 slices, found [llength $slices]"
}

# u_slice0 to u_slice3 form the north row from west to east, u_slice4 to
# u_slice7 the south row. All stand in R0, so each hop is a straight wire
# across a vertical channel.
foreach name $slices index {0 1 2 3 4 5 6 7} {
  set column [expr {$index % 4}]
  set x [expr {$west_width + $column * ($slice_width + $channel_x)}]
  set y [expr {$core_margin + ($index < 4 ? $slice_height + $channel_y : 0)}]
  place_macro -macro_name $name -location [list $x $y] -orientation R0
}

# ===========================================================================
# Channels
# ===========================================================================

# The channels hold clock buffers, repeaters and port buffers only. Soft
# blockages keep the global placer's functional logic out and still let
# repair put buffers there. The relay stages of the cross-die links are
# repeaters too, so a window of the central channel at each crossing stays
# open for them.
proc channel_blockage {block dbu x1 y1 x2 y2} {
  set blockage [odb::dbBlockage_create $block \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
  $blockage setSoft
}

set row_low     $core_margin
set row_high    [expr {$core_margin + 2 * $slice_height + $channel_y}]
set central_low [expr {$core_margin + $slice_height}]
set central_top [expr {$central_low + $channel_y}]
set central_end [expr {$west_width + 4 * $slice_width + 3 * $channel_x}]

set from $west_width
for {set column 1} {$column < 4} {incr column} {
  set x2 [expr {$west_width + $column * ($slice_width + $channel_x)}]
  set x1 [expr {$x2 - $channel_x}]
  channel_blockage $block $dbu $x1 $row_low     $x2 $central_low
  channel_blockage $block $dbu $x1 $central_top $x2 $row_high

  set crossing [expr {$x2 - $channel_x / 2.0}]
  channel_blockage $block $dbu $from $central_low [expr {$crossing - $relay_window / 2.0}] $central_top
  set from [expr {$crossing + $relay_window / 2.0}]
}
channel_blockage $block $dbu $from $central_low $central_end $central_top
