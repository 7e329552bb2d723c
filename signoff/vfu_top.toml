# ---------------------------------------------------------------------------
# vfu_top.toml
# Sign-off configuration of the top level
# ---------------------------------------------------------------------------

include = "signoff/vfu_top.limits.toml"
design  = "design.json"

[files]
synth = "build/vfu_top/1_synth.v"
def   = "build/vfu_top/5_place.def"

# ===========================================================================
# Modes
# ===========================================================================

[[mode]]
name = "func"
sdc  = ["constraints/vfu_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/vfu_top.shift.sdc"]

# ===========================================================================
# Macros
# ===========================================================================

[[macro]]
name = "vfu_slice"
lef  = "build/vfu_slice/vfu_slice.lef"
lib  = { slow = "build/vfu_slice/vfu_slice_slow.lib", fast = "build/vfu_slice/vfu_slice_fast.lib", typical = "build/vfu_slice/vfu_slice_typical.lib" }

[[macro]]
name = "fakeram_256x128"

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

# ===========================================================================
# Port environment
# ===========================================================================

# A mid-size buffer of the neighbouring block drives every input, and every
# output sees its input pin and some 30 um of wire
[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 6

# Scan ports are held by case analysis in the functional mode
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.1]
output_ns = [0.0, 0.1]

# Shift runs at 200 MHz, so every port gets a fifth of the period
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 1.0]
output_ns = [0.0, 1.0]

# ===========================================================================
# Scan
# ===========================================================================

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched by location after the floorplan"
