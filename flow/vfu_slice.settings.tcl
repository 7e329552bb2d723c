# ---------------------------------------------------------------------------
# vfu_slice.settings.tcl
# Slice floorplan, grid, scan and placement settings
# ---------------------------------------------------------------------------

# ===========================================================================
# Floorplan
# ===========================================================================

# Outline from the first synthesis: 8,796 um2 of cells after the scan swap,
# about 152 um2 of taps and 11,798 um2 of macros (eight banks and one lane's
# two table macros) fill 54% of the core. The shape follows from the top,
# whose die must be 2.2 times as wide as tall with two rows of four slices:
# a nearly square slice leaves about 80 um of die width for the west and
# east regions. Sizes are whole sites (0.054 um) and rows (0.270 um).
# Revision B gives up half of the north strip in each slice row, 46 rows,
# which raises the utilization to about 57.6%.
set die_width       195.804
set die_height      [dict get {a 198.450 b 186.030} $revision]

# The rows stop short of the die edge, so the rails do not become pins.
set core_margin     0.54

# Banks are placed back to back in pairs, so all width left over goes into
# the four pin channels.
set macro_halo      1.0
set table_channel   12.0

# Signal pins share heights on the west and east edges, within this band
set pin_band_low    4.0
set pin_band_high   [expr {$die_height - 84.0 - 6.0}]
set pin_depth       0.5

# Width of the strip along the east edge that holds the output registers,
# and the output pins that each fenced tile of it serves
set port_strip      12.0
set port_tile_pins  16

# ===========================================================================
# Power grid
# ===========================================================================

set rail_pitch      0.54
set m5_width        0.12
set m5_pitch        5.4
set m5_offset       2.7
set m6_width        0.288
set m6_pitch        5.4
set m6_offset       0.513
set strap_spacing   0.096

# ===========================================================================
# Taps
# ===========================================================================

set tap_distance    25

# ===========================================================================
# Scan
# ===========================================================================

set scan_chains     {clk 4}
set scan_exit       east

# ===========================================================================
# Placement
# ===========================================================================

set place_density   0.55
set routing_layers  M2-M6
