# ---------------------------------------------------------------------------
# vfu_top.pins.tcl
# Die pins by interface and edge
# ---------------------------------------------------------------------------

proc bus_bits {patterns} {
  set names {}
  foreach pattern $patterns {
    lappend names {*}[lsort -dictionary [lmap port [get_ports -quiet $pattern] { get_full_name $port }]]
  }
  return $names
}

# North and south pins are on M5, whose supply straps run to the die edge
# in pairs. A pin within 0.1 um of a pair breaks the spacing rules at the
# strap end, which the router cannot mend, so these pins take only the M5
# tracks clear of the pairs.
proc m5_tracks {from to} {
  global core_margin m5_offset m5_pitch m5_width strap_spacing
  set track     0.048
  set offset    0.012
  set clear     0.1
  set half_pin  0.012
  set pair_low  [expr {$core_margin + $m5_offset - $m5_width / 2.0 - $clear}]
  set pair_size [expr {2 * $m5_width + $strap_spacing + 2 * $clear}]
  set tracks {}
  for {set index [expr {int(ceil(($from - $offset) / $track))}]} {$offset + $index * $track <= $to} {incr index} {
    set along [expr {$offset + $index * $track}]
    set into  [expr {$along - $pair_low - floor(($along - $pair_low) / $m5_pitch) * $m5_pitch}]
    if {$into > $pair_size + $half_pin && $into < $m5_pitch - $half_pin} {
      lappend tracks $along
    }
  }
  return $tracks
}

# Spreads pins evenly over a stretch of one edge, on tracks of its layer
proc spread_pins {pins edge layer from to} {
  global die_width die_height
  set count [llength $pins]
  if {$edge in {north south}} {
    if {$count == 1} {
      set centre [expr {($from + $to) / 2.0}]
      set best ""
      foreach along [m5_tracks [expr {$centre - $::m5_pitch / 2.0}] [expr {$centre + $::m5_pitch / 2.0}]] {
        if {$best eq "" || abs($along - $centre) < abs($best - $centre)} {
          set best $along
        }
      }
      set tracks [list $best]
    } else {
      set tracks [m5_tracks $from $to]
    }
    if {[llength $tracks] < $count} {
      error "$count pins do not fit on the [llength $tracks] free M5 tracks of $edge $from to $to"
    }
  }
  set step [expr {$count > 1 ? ($to - $from) / ($count - 1) : 0}]
  set index 0
  foreach pin $pins {
    set along [expr {$count > 1 ? $from + $index * $step : ($from + $to) / 2.0}]
    if {$edge in {north south}} {
      set last [expr {[llength $tracks] - 1}]
      set along [lindex $tracks [expr {$count > 1 ? round($index * $last / double($count - 1)) : 0}]]
    }
    switch $edge {
      west  { set location [list 0 $along];            set size {0.5 0.024} }
      east  { set location [list $die_width $along];  set size {0.5 0.024} }
      south { set location [list $along 0];            set size {0.024 0.5} }
      north { set location [list $along $die_height]; set size {0.024 0.5} }
    }
    place_pin -pin_name $pin -layer $layer -location $location \
      -pin_size $size -force_to_die_boundary -placed_status
    incr index
  }
}

set ceiling   [expr {$pin_ceiling * $base_height}]
set east_edge [expr {$die_width - $east_width}]
set margin    4.0

# ===========================================================================
# West: pixel stream
# ===========================================================================

spread_pins [bus_bits {pix_tdata* pix_tvalid pix_tlast pix_tuser pix_tready}] \
  west M4 $margin [expr {$ceiling - $margin}]

# ===========================================================================
# East: result stream
# ===========================================================================

spread_pins [bus_bits {res_tdata* res_tvalid res_tlast res_tuser res_tready}] \
  east M4 $margin [expr {$ceiling - $margin}]

# ===========================================================================
# North, at the east end: eviction stream
# ===========================================================================

spread_pins [bus_bits {evict_data* evict_valid evict_last evict_ready}] \
  north M5 [expr {$east_edge + $margin}] [expr {$die_width - $margin}]

# ===========================================================================
# South, at the west end: AHB-Lite, resets, fabric clock and test
# ===========================================================================

# The top's own chains (the scan ports that no slice uses) start and end
# here, next to the register file.
set own_chains {}
foreach port [bus_bits scan_in*] {
  set pins [lmap pin [get_pins -quiet -of_objects [get_nets -of_objects [get_ports $port]]] { get_full_name $pin }]
  set slice_pins [lsearch -all -inline $pins u_slice*]
  if {[llength $slice_pins] == 0} {
    regexp {\[(\d+)\]} $port -> bit
    lappend own_chains "scan_in\[$bit\]" "scan_out\[$bit\]"
  }
}
spread_pins [concat [bus_bits {ahb_*}] {hclk hresetn rst_n scan_en scan_mode} $own_chains] \
  south M5 $margin [expr {$west_width - 12.0}]

# ===========================================================================
# South, in the channels: core clock and slice chains
# ===========================================================================

# The clock enters at the foot of the central vertical channel, under the
# root of its tree. Each column's chains enter in the channel to its west
# and leave in the channel to its east, the clock between them.
proc column_x {column} {
  global west_width slice_width channel_x
  return [expr {$west_width + $column * ($slice_width + $channel_x)}]
}

set clk_x [expr {[column_x 2] - $channel_x / 2.0}]
spread_pins clk south M5 $clk_x $clk_x

for {set column 0} {$column < 4} {incr column} {
  set inputs  {}
  set outputs {}
  foreach slice [list $column [expr {$column + 4}]] {
    for {set chain 0} {$chain < 4} {incr chain} {
      lappend inputs  "scan_in\[[expr {4 * $slice + $chain}]\]"
      lappend outputs "scan_out\[[expr {4 * $slice + $chain}]\]"
    }
  }
  set west_side [expr {[column_x $column] - ($column == 0 ? 8.0 : $channel_x - 0.8)}]
  spread_pins $inputs south M5 $west_side [expr {$west_side + 4.0}]
  set east_side [expr {[column_x $column] + $slice_width + ($column == 3 ? 4.0 : 7.2)}]
  spread_pins $outputs south M5 $east_side [expr {$east_side + 4.0}]
}
