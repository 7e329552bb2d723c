# ---------------------------------------------------------------------------
# vfu_top.toml
# Sign-off configuration of the top level
# ---------------------------------------------------------------------------

include = ["signoff/vfu_top.limits.toml", "signoff/coverage.toml", "signoff/vfu_top.common.toml"]
design  = "design.json"

[files]
synth = "build/vfu_top/1_synth.v"
def   = "build/vfu_top/9_final.def"
gds   = "build/vfu_top/vfu_top.gds"

# ===========================================================================
# Macros
# ===========================================================================

[[macro]]
name = "vfu_slice"
lef  = "build/vfu_slice/vfu_slice.lef"
gds  = "build/vfu_slice/vfu_slice.gds"
lib  = { slow = "build/vfu_slice/vfu_slice_slow.lib", fast = "build/vfu_slice/vfu_slice_fast.lib", typical = "build/vfu_slice/vfu_slice_typical.lib" }

[[macro]]
name = "fakeram_256x128"

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]
