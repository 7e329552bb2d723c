# ---------------------------------------------------------------------------
# vfu_slice.macros.tcl
# Bank row and table macros of the slice
# ---------------------------------------------------------------------------

set block [ord::get_db_block]

proc instances_of {block master} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# ===========================================================================
# Payload banks
# ===========================================================================

# Eight banks along the north edge, bank b at position b from the west. Each
# pair is mirrored (MY, R0) so that both banks' pins face one channel, and
# pairs stand back to back.
set banks [instances_of $block fakeram_256x128]
if {[llength $banks] != 8} {
  error "expected 8 payload banks, found [llength $banks]"
}

lassign [master_size fakeram_256x128] bank_width bank_height
set core_width [expr {$die_width - 2 * $core_margin}]
set bank_channel [expr {($core_width - 8 * $bank_width) / 4.0}]
set bank_y [expr {$die_height - $core_margin - $bank_height}]

foreach {west east} $banks pair {0 1 2 3} {
  set pair_x [expr {$core_margin + $pair * (2 * $bank_width + $bank_channel)}]
  place_macro -macro_name $west -location [list $pair_x $bank_y] -orientation MY
  place_macro -macro_name $east \
    -location [list [expr {$pair_x + $bank_width + $bank_channel}] $bank_y] -orientation R0
}

# ===========================================================================
# Table macros
# ===========================================================================

# The lanes' table copies stand in the middle of the logic band, one mirrored
# pair per lane (ways 0 and 1 to the west), lane 0 to the west. The slice has
# one or two lanes.
set tables [instances_of $block fakeregfile_128x64]
set lanes  [expr {[llength $tables] / 2}]
if {[llength $tables] ni {2 4}} {
  error "expected 2 or 4 table macros, found [llength $tables]"
}

lassign [master_size fakeregfile_128x64] table_width table_height
set band_top [expr {$bank_y - $macro_halo}]
set table_y  [expr {round(($band_top - $table_height) / 2.0 / 0.27) * 0.27}]
set table_x0 [expr {$die_width / 2.0 - $lanes * ($table_width + $table_channel / 2.0)}]

foreach {west east} $tables lane [lrange {0 1} 0 [expr {$lanes - 1}]] {
  set pair_x [expr {$table_x0 + $lane * (2 * $table_width + $table_channel)}]
  place_macro -macro_name $west -location [list $pair_x $table_y] -orientation MY
  place_macro -macro_name $east \
    -location [list [expr {$pair_x + $table_width + $table_channel}] $table_y] -orientation R0
}
