# ---------------------------------------------------------------------------
# vfu_top.eco.tcl
# Routed repair settings that only laypnr takes
# ---------------------------------------------------------------------------

# On the routed layout cell area counts for little, and the default price
# of period ended setup repair with misses in reach.
set_effort high
set_opt_config -area_per_period 20
