# ---------------------------------------------------------------------------
# vfu_slice.pins.tcl
# West and east signal pins at shared heights
# ---------------------------------------------------------------------------

proc bus_bits {pattern} {
  set names [lmap port [get_ports -quiet $pattern] { get_full_name $port }]
  return [lsort -dictionary $names]
}

# ===========================================================================
# Pin rows
# ===========================================================================

# Each row holds one west pin and the east pin that continues it, so a hop
# between neighbouring slices is a straight wire. Rows run from south to
# north, with the eviction stream next to the banks and the clock in the
# middle. Inputs with no east partner leave their east place empty.
set hops {
  scan_in*         scan_out*
  slice_id*        {}
  scan_en          {}
  credit_out*      credit_in*
  result_in*       result_out*
  reset_in         reset_out
  clk              {}
  record_in*       record_out*
  evict_in_valid   evict_out_valid
  evict_in_last    evict_out_last
  evict_in_ready   evict_out_ready
  evict_in_data*   evict_out_data*
}

set rows {}
foreach {west east} $hops {
  set west_bits [bus_bits $west]
  set east_bits [bus_bits $east]
  if {$east ne "" && [llength $west_bits] != [llength $east_bits]} {
    error "pins $west and $east differ in width"
  }
  foreach bit $west_bits partner [lrange $east_bits 0 end] {
    lappend rows [list $bit $partner]
  }
}

set placed [lsearch -all -inline -not -exact [concat {*}$rows] {}]
if {[llength $placed] != [llength [get_ports *]]} {
  error "[expr {[llength [get_ports *]] - [llength $placed]}] slice ports have no pin row"
}

# ===========================================================================
# Heights and layers
# ===========================================================================

# Rows alternate between M4 and M6 and sit on their layer's tracks. An M6
# row that would touch a supply strap moves to M4.
set m4_track  0.048
set m4_offset 0.012
set m6_track  0.064
set strap_low [expr {$core_margin + $m6_offset - $m6_width / 2.0}]
set m6_offset 0.016
set strap_extent [expr {2 * $m6_width + $strap_spacing}]
set strap_clear  0.1

# An M6 pin also moves to M4 when its track leaves less than one M6 pitch
# to a strap, above or below. Pins 0.013 to 0.059 um from a strap broke
# the spacing and end-of-line rules on the 186 um slice of revision B.
set pin_clear    0.064

proc strap_gap {y} {
  global strap_low strap_extent m6_pitch
  set into [expr {$y - $strap_low - floor(($y - $strap_low) / $m6_pitch) * $m6_pitch}]
  return [expr {min($into - $strap_extent, $m6_pitch - $into) - 0.016}]
}

set step [expr {($pin_band_high - $pin_band_low) / ([llength $rows] - 1)}]
set index 0
set last_m4 -1
foreach row $rows {
  set y [expr {$pin_band_low + $index * $step}]
  set layer M4
  if {$index % 2} {
    set layer M6
    set into [expr {fmod($y - $strap_low, $m6_pitch)}]
    if {$into > -$strap_clear && $into < $strap_extent + $strap_clear} {
      set layer M4
    }
    set snapped [expr {$m6_offset + round(($y - $m6_offset) / $m6_track) * $m6_track}]
    if {[strap_gap $snapped] < $pin_clear} {
      set layer M4
    }
  }
  if {$layer eq "M4"} {
    set track [expr {round(($y - $m4_offset) / $m4_track)}]
    if {$track <= $last_m4} {
      set track [expr {$last_m4 + 1}]
    }
    set last_m4 $track
    set y [expr {$m4_offset + $track * $m4_track}]
    set size [list $pin_depth 0.024]
  } else {
    set y [expr {$m6_offset + round(($y - $m6_offset) / $m6_track) * $m6_track}]
    set size [list $pin_depth 0.032]
  }

  lassign $row west east
  place_pin -pin_name $west -layer $layer -location [list 0 $y] \
    -pin_size $size -force_to_die_boundary -placed_status
  if {$east ne ""} {
    place_pin -pin_name $east -layer $layer -location [list $die_width $y] \
      -pin_size $size -force_to_die_boundary -placed_status
  }
  incr index
}
