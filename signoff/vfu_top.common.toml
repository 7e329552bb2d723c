# ---------------------------------------------------------------------------
# vfu_top.common.toml
# Top sign-off settings of both revisions
# ---------------------------------------------------------------------------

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

# ===========================================================================
# Clock crossings
# ===========================================================================

# Three flops take a reset pin directly, ahead of the synchronous reset: the
# AHB-Lite ready flop, set by hresetn so that the slave is ready throughout
# its reset, and the enables of the two output valids, cleared by rst_n so
# that both valids fall with the pin.
[[crossing]]
scheme = "other"
from   = ["rst_n"]
to     = ["u_result_merge.port_open", "u_evict_merge.port_open"]
reason = "rst_n clears the enables of res_tvalid and evict_valid at once; each is set again from the synchronous core reset, which is high when rst_n rises"

[[crossing]]
scheme = "other"
from   = ["hresetn"]
to     = ["u_regfile.ready_q"]
reason = "hresetn sets the ready flop behind ahb_hreadyout at once; AHB-Lite releases hresetn just after an hclk edge, a full period ahead of the edge at which the flop next loads"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "hresetn"]
modes  = ["func"]
reason = "each reset asserts asynchronously and releases through its domain's reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regfile.u_snapshot_send.request", "u_regfile.u_status_request.request",
          "u_snapshot_receive.acknowledge", "u_snapshot_receive.core_request",
          "u_status_reply.acknowledge"]
reason = "request and acknowledge levels of the snapshot and status handshakes, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_regfile.u_snapshot_send.hold_free_step", "u_regfile.u_snapshot_send.hold_free_class",
          "u_regfile.u_snapshot_send.hold_clamp_low", "u_regfile.u_snapshot_send.hold_clamp_high",
          "u_regfile.u_snapshot_send.hold_carve_n", "u_regfile.u_snapshot_send.hold_flush"]
reason = "the configuration snapshot is held in hclk registers until the acknowledge returns, and clk loads it only on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_regfile.u_status_request.index", "u_status_reply.value"]
reason = "the status index is held until the acknowledge returns, and the reply value is held until the next request, each loaded only on the synchronized handshake"

# ===========================================================================
# Structure
# ===========================================================================

[[allow]]
what   = "constant_output"
names  = ["ahb_hresp"]
reason = "every transfer completes with an OKAY response"

# Only htrans[1] tells an active transfer (NONSEQ or SEQ) from IDLE or BUSY,
# and no register is wider than 16 bits.
[[allow]]
what   = "unread_input"
names  = ["ahb_htrans[0]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]",
          "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]",
          "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]",
          "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "htrans[0] only separates SEQ from NONSEQ and IDLE from BUSY, which are served alike, and the upper half of hwdata writes no register bit"
