# ---------------------------------------------------------------------------
# vfu_slice_revb.toml
# Sign-off configuration of the revision B slice
# ---------------------------------------------------------------------------

include = ["signoff/vfu_slice.limits.toml", "signoff/coverage.toml", "signoff/vfu_slice.common.toml"]
design  = "designs/vfu_slice.json"

[files]
synth = "build/vfu_slice/1_synth.v"
def   = "build/revb/vfu_slice/9_final.def"
gds   = "build/revb/vfu_slice/vfu_slice.gds"

# ===========================================================================
# Frozen netlist
# ===========================================================================

# Revision B is revision A's netlist placed and routed again on the shorter
# outline, so only buffers and cell sizes may differ, and every pin keeps
# its edge and its order along it.
[frozen]
start  = "build/vfu_slice/9_final.def"
keep   = ["ports", "logic", "pin_order"]
reason = "revision B re-places and re-routes the frozen netlist with buffering and sizing only"

# ===========================================================================
# Goals
# ===========================================================================

# Revision B's outline, 195.804 x 186.030 um
[[goal]]
figure = "die_area_um2"
max    = 36426
