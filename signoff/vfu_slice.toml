# ---------------------------------------------------------------------------
# vfu_slice.toml
# Sign-off configuration of the slice partition
# ---------------------------------------------------------------------------

include = ["signoff/vfu_slice.limits.toml", "signoff/coverage.toml"]
design  = "designs/vfu_slice.json"

[files]
synth = "build/vfu_slice/1_synth.v"
def   = "build/vfu_slice/9_final.def"
gds   = "build/vfu_slice/vfu_slice.gds"

# ===========================================================================
# Modes
# ===========================================================================

[[mode]]
name = "func"
sdc  = ["constraints/vfu_slice.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/vfu_slice.shift.sdc"]

# ===========================================================================
# Macros
# ===========================================================================

[[macro]]
name = "fakeram_256x128"

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

# ===========================================================================
# Port environment
# ===========================================================================

# Every slice port faces a register of the neighbouring slice or of the top
# across a 12 um channel
# Every output is registered at its source and given 130 ps from the clock,
# 10 ps go to the channel wire, and the receiving slice keeps the rest
[[timing.port]]
name      = "*"
input_ns  = [0.02, 0.16]
output_ns = [-0.02, 0.5396]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4

# ===========================================================================
# Scan
# ===========================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched by location after the floorplan"
