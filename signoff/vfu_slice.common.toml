# ---------------------------------------------------------------------------
# vfu_slice.common.toml
# Slice sign-off settings of both revisions
# ---------------------------------------------------------------------------

# The slice is tested in all eight places of the top. Its longest
# gate-level runs (workload and table) took 33 minutes on the synthesized
# netlist and over 40 on the routed one, each on a core of its own, so the
# command's time limits are four times its default 20 minutes
patience = 4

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

# ===========================================================================
# Structure
# ===========================================================================

# The slice is built with one update lane. The lane-1 slots of the result
# and credit chains keep their pins, so that the pin list and the top's hops
# stay those of a two-lane slice, and they are tied low at the outputs and
# left unread at the inputs. Each hop shifts the slots by two, so the last
# pair of the inputs is unread too.
[[allow]]
what   = "constant_output"
names  = [
          "credit_out[1]", "credit_out[3]", "credit_out[5]", "credit_out[7]", "result_out[21]",
          "result_out[22]", "result_out[23]", "result_out[24]", "result_out[25]", "result_out[26]",
          "result_out[27]", "result_out[28]", "result_out[29]", "result_out[30]", "result_out[31]",
          "result_out[32]", "result_out[33]", "result_out[34]", "result_out[35]", "result_out[36]",
          "result_out[37]", "result_out[38]", "result_out[39]", "result_out[40]", "result_out[41]",
          "result_out[63]", "result_out[64]", "result_out[65]", "result_out[66]", "result_out[67]",
          "result_out[68]", "result_out[69]", "result_out[70]", "result_out[71]", "result_out[72]",
          "result_out[73]", "result_out[74]", "result_out[75]", "result_out[76]", "result_out[77]",
          "result_out[78]", "result_out[79]", "result_out[80]", "result_out[81]", "result_out[82]",
          "result_out[83]", "result_out[105]", "result_out[106]", "result_out[107]",
          "result_out[108]", "result_out[109]", "result_out[110]", "result_out[111]",
          "result_out[112]", "result_out[113]", "result_out[114]", "result_out[115]",
          "result_out[116]", "result_out[117]", "result_out[118]", "result_out[119]",
          "result_out[120]", "result_out[121]", "result_out[122]", "result_out[123]",
          "result_out[124]", "result_out[125]", "result_out[147]", "result_out[148]",
          "result_out[149]", "result_out[150]", "result_out[151]", "result_out[152]",
          "result_out[153]", "result_out[154]", "result_out[155]", "result_out[156]",
          "result_out[157]", "result_out[158]", "result_out[159]", "result_out[160]",
          "result_out[161]", "result_out[162]", "result_out[163]", "result_out[164]",
          "result_out[165]", "result_out[166]", "result_out[167]"
         ]
reason = "lane-1 result and credit slots of a one-lane slice, tied low"

[[allow]]
what   = "unread_input"
names  = [
          "credit_in[1]", "credit_in[3]", "credit_in[5]", "credit_in[6]", "credit_in[7]",
          "result_in[21]", "result_in[22]", "result_in[23]", "result_in[24]", "result_in[25]",
          "result_in[26]", "result_in[27]", "result_in[28]", "result_in[29]", "result_in[30]",
          "result_in[31]", "result_in[32]", "result_in[33]", "result_in[34]", "result_in[35]",
          "result_in[36]", "result_in[37]", "result_in[38]", "result_in[39]", "result_in[40]",
          "result_in[41]", "result_in[63]", "result_in[64]", "result_in[65]", "result_in[66]",
          "result_in[67]", "result_in[68]", "result_in[69]", "result_in[70]", "result_in[71]",
          "result_in[72]", "result_in[73]", "result_in[74]", "result_in[75]", "result_in[76]",
          "result_in[77]", "result_in[78]", "result_in[79]", "result_in[80]", "result_in[81]",
          "result_in[82]", "result_in[83]", "result_in[105]", "result_in[106]", "result_in[107]",
          "result_in[108]", "result_in[109]", "result_in[110]", "result_in[111]", "result_in[112]",
          "result_in[113]", "result_in[114]", "result_in[115]", "result_in[116]", "result_in[117]",
          "result_in[118]", "result_in[119]", "result_in[120]", "result_in[121]", "result_in[122]",
          "result_in[123]", "result_in[124]", "result_in[125]", "result_in[126]", "result_in[127]",
          "result_in[128]", "result_in[129]", "result_in[130]", "result_in[131]", "result_in[132]",
          "result_in[133]", "result_in[134]", "result_in[135]", "result_in[136]", "result_in[137]",
          "result_in[138]", "result_in[139]", "result_in[140]", "result_in[141]", "result_in[142]",
          "result_in[143]", "result_in[144]", "result_in[145]", "result_in[146]", "result_in[147]",
          "result_in[148]", "result_in[149]", "result_in[150]", "result_in[151]", "result_in[152]",
          "result_in[153]", "result_in[154]", "result_in[155]", "result_in[156]", "result_in[157]",
          "result_in[158]", "result_in[159]", "result_in[160]", "result_in[161]", "result_in[162]",
          "result_in[163]", "result_in[164]", "result_in[165]", "result_in[166]", "result_in[167]"
         ]
reason = "lane-1 result and credit slots of a one-lane slice, and the last slot pair, which the shift by two slots at each hop drops"
