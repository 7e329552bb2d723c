# ---------------------------------------------------------------------------
# vfu_slice.route_settings.tcl
# Slice clock tree and routing settings
# ---------------------------------------------------------------------------

# ===========================================================================
# Clock tree
# ===========================================================================

# The skew bound is the port-register limit of sign-off (30 ps on ASAP7), so
# that the tree builder spends no skew on timing.
set clock_buffers      {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_root_buffer  BUFx12f_ASAP7_75t_SL
set clock_max_skew     30
set clock_layers       M4-M6

# Flat timing read hold inside a block 4 to 6 ps worse than the block alone
set hold_margin        10

# ===========================================================================
# Global routing
# ===========================================================================

set layer_adjustments  {M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.25}

# ===========================================================================
# Routed repair
# ===========================================================================

# The slice keeps the budget reference of its earlier stages, because its
# sign-off timing passes and a new slice layout would move the top's
# placement (run route-3).
set eco_budgets_extracted  0
set eco_budget_corner      ""
set eco_setup_margin       0

# Revision B's hold buffers come from its own repairs on estimated wires,
# and on extracted wires some payload bank inputs keep 50 ps of hold while
# the same path misses setup (run revb-5), so its routed repair takes out
# surplus hold buffers as the top's does. Revision A's slice keeps the
# repair that its signed-off layout was built with.
set eco_trim_hold          [expr {$revision eq "b"}]
