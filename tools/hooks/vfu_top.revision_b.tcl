# ---------------------------------------------------------------------------
# vfu_top.revision_b.tcl
# Revision B setting of the top that only laypnr takes
# ---------------------------------------------------------------------------

# Revision B may differ from revision A's final netlist only in buffers and
# cell sizes, so repair must not swap pins, rebuild cones of logic or drop
# inverters, which laypnr's repair does unless this is set.
set_opt_config -keep_logic 1
