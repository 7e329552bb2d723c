# ---------------------------------------------------------------------------
# vfu_top.route_settings.tcl
# Top clock tree and routing settings
# ---------------------------------------------------------------------------

# ===========================================================================
# Clock tree
# ===========================================================================

# The skew bound is the port-register limit of sign-off (30 ps on ASAP7), so
# that the tree builder spends no skew on timing.
set clock_buffers      {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_root_buffer  BUFx12f_ASAP7_75t_SL
set clock_max_skew     30
set clock_layers       M4-M7

# Hold margin of the top, as in the slice
set hold_margin        10

# ===========================================================================
# Global routing
# ===========================================================================

set layer_adjustments  {M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.25 M7 0.25}

# ===========================================================================
# Routed repair
# ===========================================================================

# The earlier stages choose the port budgets' reference register before the
# wires have parasitics, 58 ps earlier than sign-off's at the top (run
# route-3), so the routed repair reads the constraints again on the
# extracted wires and takes out the surplus hold padding. Its setup margin
# covers the 6 ps by which sign-off read the input ports worse (run route-4).
set eco_budgets_extracted  1
set eco_setup_margin       8
set eco_trim_hold          1

# With SS and FF loaded, the reference register is the one nearest the mean
# at both corners. On the first layout of run route-5 that was not the
# register that sign-off takes at SS alone, one of the west region, and
# every east output missed by up to 38 ps in flat timing though the repair
# saw it met. The repair takes the slow corner's choice, as sign-off's setup
# check does.
set eco_budget_corner      SS
