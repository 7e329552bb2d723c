# ---------------------------------------------------------------------------
# vfu_top.settings.tcl
# Top floorplan, grid, scan and placement settings
# ---------------------------------------------------------------------------

# ===========================================================================
# Floorplan
# ===========================================================================

# Two rows of four slices with plain channels under 12 um, and the die 2.2
# times as wide as tall. The width left over holds the west region (front
# end, register file) and the east region (merges).
set slice_master   [[ord::get_db] findMaster vfu_slice]
set dbu            [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set slice_width    [expr {[$slice_master getWidth] / $dbu}]
set slice_height   [expr {[$slice_master getHeight] / $dbu}]

set site_width     0.054
set row_height     0.27
set channel_x      [expr {222 * $site_width}]
set channel_y      [expr {44 * $row_height}]
set east_width     [expr {556 * $site_width}]

# The rows stop short of the die edge, so the rails do not become pins.
set core_margin    0.54

# Revision B keeps the width of revision A, whose slices were 198.45 um
# tall, and lowers the north edge with the slices.
set base_height    [expr {2 * 198.450 + $channel_y + 2 * $core_margin}]
set die_height     [expr {2 * $slice_height + $channel_y + 2 * $core_margin}]
set die_width      [expr {round(2.2 * $base_height / $site_width) * $site_width}]
set west_width     [expr {$die_width - $east_width - 4 * $slice_width - 3 * $channel_x}]

set macro_halo     1.0

# Length of the central channel kept open at each crossing for the relay
# stages of the cross-die links
set relay_window   60.0

# Width of the strip along the east and north edges kept free of the east
# fence for port buffers
set port_strip     3.0

# Width of the strips beside the record pins of u_slice0 and u_slice4 that
# hold dispatch's record registers, and side of the boxes that hold merge
# registers beside the slice pins they drive. Revision B's record pins stand
# 12% closer, so its strips are wider and keep revision A's density.
set record_strip   [dict get {a 8.0 b 9.5} $revision]
set pin_box        5.0

# West, east and south pins stay below this share of revision A's die
# height, clear of the strip that the north neighbour takes in revision B,
# so both revisions place them alike.
set pin_ceiling    0.88

# ===========================================================================
# Power grid
# ===========================================================================

set rail_pitch      0.54
set m5_width        0.12
set m5_pitch        5.4
set m5_offset       0.3
set m6_width        0.288
set m6_pitch        5.4
set m6_offset       0.513

# The static drop at the top is read with each slice's load drawn from the
# middle of its M6 supply pins, whose 0.288 um straps then carry it to the
# nearest M7 pair (1.32 ohm a micron). The M7 pairs therefore repeat 24
# times between slice columns (207.792 um) and one pair straddles each
# slice's centre line.
set m7_width        0.544
set m7_pitch        8.658
set m7_offset       1.704
set strap_spacing   0.096

# ===========================================================================
# Taps
# ===========================================================================

set tap_distance    25

# ===========================================================================
# Scan
# ===========================================================================

set scan_chains     {clk 6 hclk 2}
set scan_exit       west

# ===========================================================================
# Placement
# ===========================================================================

set place_density   0.80
set routing_layers  M2-M7
