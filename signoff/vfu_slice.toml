# ---------------------------------------------------------------------------
# vfu_slice.toml
# Sign-off configuration of the slice partition
# ---------------------------------------------------------------------------

include = ["signoff/vfu_slice.limits.toml", "signoff/coverage.toml", "signoff/vfu_slice.common.toml"]
design  = "designs/vfu_slice.json"

[files]
synth = "build/vfu_slice/1_synth.v"
def   = "build/vfu_slice/9_final.def"
gds   = "build/vfu_slice/vfu_slice.gds"
