# ---------------------------------------------------------------------------
# vfu_slice.place.tcl
# Placement setting of the slice that only laypnr takes
# ---------------------------------------------------------------------------

# The higher effort runs more rounds of setup repair. On commit aa050b4 it
# took the placed worst slack at SS from -41.4 ps to +7.5 ps for the same
# cell area (four threads, run place-4).
set_effort high
