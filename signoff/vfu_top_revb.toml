# ---------------------------------------------------------------------------
# vfu_top_revb.toml
# Sign-off configuration of the revision B top
# ---------------------------------------------------------------------------

include = ["signoff/vfu_top.limits.toml", "signoff/coverage.toml", "signoff/vfu_top.common.toml"]
design  = "design.json"

# Twice the tools' time-outs, since this whole run shares the machine with
# layout runs and continuous integration
patience = 2

[files]
synth = "build/vfu_top/1_synth.v"
def   = "build/revb/vfu_top/9_final.def"
gds   = "build/revb/vfu_top/vfu_top.gds"

# ===========================================================================
# Macros
# ===========================================================================

[[macro]]
name   = "vfu_slice"
lef    = "build/revb/vfu_slice/vfu_slice.lef"
gds    = "build/revb/vfu_slice/vfu_slice.gds"
lib    = { slow = "build/revb/vfu_slice/vfu_slice_slow.lib", fast = "build/revb/vfu_slice/vfu_slice_fast.lib", typical = "build/revb/vfu_slice/vfu_slice_typical.lib" }
report = "build/signoff/vfu_slice_revb/report.json"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

# ===========================================================================
# Frozen netlist
# ===========================================================================

# Revision B is revision A's netlist placed and routed again on the die
# without its north strip. Only buffers and cell sizes may differ, and every
# pin keeps its edge and its order along it. The coordinates of the west,
# east and south pins are compared by the project's own pin check.
[frozen]
start  = "build/vfu_top/9_final.def"
keep   = ["ports", "logic", "pin_order"]
reason = "revision B re-places and re-routes the frozen netlist with buffering and sizing only"

# ===========================================================================
# Goals
# ===========================================================================

# Revision B's outline, 901.692 x 385.020 um
[[goal]]
figure = "die_area_um2"
max    = 347170
