# ---------------------------------------------------------------------------
# vfu_top.grid.tcl
# Top grid from M1 to M7 over the slices
# ---------------------------------------------------------------------------

# ===========================================================================
# Regions and channels
# ===========================================================================

# Rails and M5/M6 straps feed the top's own cells. The M7 straps run the
# full height of the die and are the top's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $strap_spacing \
  -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $strap_spacing \
  -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $strap_spacing \
  -pitch $m7_pitch -offset $m7_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Vias between M6 and M7 need a wider cut pitch than the default array,
# which breaks the V6 spacing rule.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# ===========================================================================
# Slices
# ===========================================================================

# Each slice's M6 supply straps are joined from the M7 straps that cross it
define_pdn_grid -name slices -voltage_domains CORE -macro -cells vfu_slice \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.34 0.08}
