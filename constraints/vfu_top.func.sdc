# ---------------------------------------------------------------------------
# vfu_top.func.sdc
# Top-level constraints, functional mode
# ---------------------------------------------------------------------------

# ===========================================================================
# Clocks
# ===========================================================================

set core_period   689.6
set fabric_period 2500

create_clock -name clk  -period $core_period   [get_ports clk]
create_clock -name hclk -period $fabric_period [get_ports hclk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold  8  [get_clocks hclk]

# ===========================================================================
# Mode
# ===========================================================================

# Shift enable and scan mode held low, so the scan multiplexers, clock-gate
# test pins and reset bypasses take their functional inputs.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# ===========================================================================
# Derates
# ===========================================================================

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# ===========================================================================
# Design rules
# ===========================================================================

set_max_fanout 32 [current_design]

# ===========================================================================
# Port environment
# ===========================================================================

# A mid-size buffer of the neighbouring block drives every input, and every
# output sees its input pin and some 30 um of wire.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 6 [all_outputs]

# ===========================================================================
# Port budgets
# ===========================================================================

source /opt/signoff/sdc.tcl
set core   [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# West pixel stream
set_input_delay  {*}$core -max 275 [get_ports {pix_tdata* pix_tvalid pix_tlast pix_tuser}]
set_input_delay  {*}$core -min 0   [get_ports {pix_tdata* pix_tvalid pix_tlast pix_tuser}]
set_output_delay {*}$core -max 310 [get_ports pix_tready]
set_output_delay {*}$core -min 0   [get_ports pix_tready]

# East result stream
set_output_delay {*}$core -max 345 [get_ports {res_tdata* res_tvalid res_tlast res_tuser}]
set_output_delay {*}$core -min 0   [get_ports {res_tdata* res_tvalid res_tlast res_tuser}]
set_input_delay  {*}$core -max 345 [get_ports res_tready]
set_input_delay  {*}$core -min 0   [get_ports res_tready]

# North eviction stream
set_output_delay {*}$core -max 310 [get_ports {evict_data* evict_valid evict_last}]
set_output_delay {*}$core -min 0   [get_ports {evict_data* evict_valid evict_last}]
set_input_delay  {*}$core -max 310 [get_ports evict_ready]
set_input_delay  {*}$core -min 0   [get_ports evict_ready]

# South AHB-Lite slave
set_input_delay  {*}$fabric -max 1000 [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite \
                                                 ahb_hsize* ahb_hwdata* ahb_hready}]
set_input_delay  {*}$fabric -min 0    [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite \
                                                 ahb_hsize* ahb_hwdata* ahb_hready}]
set_output_delay {*}$fabric -max 1100 [get_ports {ahb_hreadyout ahb_hrdata* ahb_hresp}]
set_output_delay {*}$fabric -min 0    [get_ports {ahb_hreadyout ahb_hrdata* ahb_hresp}]

# ===========================================================================
# Asynchronous resets
# ===========================================================================

# rst_n and hresetn assert asynchronously and release through a reset
# synchronizer, whose first flops take them on their clear pins. The wire to
# those flops is bounded to one core period, and hold does not apply.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n hresetn}]
set_false_path -hold -from [get_ports {rst_n hresetn}]

# rst_n also clears the enables of res_tvalid and evict_valid in the east
# region directly. The wire from the pin at the west end of the south edge
# crosses the die and needs more than a core period at SS, so these two
# clears are bounded to two. The release has no timing hazard there, because
# each enable loads the synchronous core reset, which is still high then.
set_max_delay [expr {2 * $core_period}] -ignore_clock_latency -from [get_ports rst_n] \
  -to [get_pins {u_result_merge.port_open*/RESETN u_evict_merge.port_open*/RESETN}]

# ===========================================================================
# Clock crossings
# ===========================================================================

# The configuration snapshot and the status reads cross between clk and
# hclk under a request and acknowledge handshake with two-flop synchronizers.
# The held data and the request are bounded to one core period, which keeps
# the data settled before the request passes both synchronizer stages. Hold
# does not apply between the unrelated clocks.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk]  -to [get_clocks hclk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk]  -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# ===========================================================================
# Scan ports
# ===========================================================================

# Scan data is captured only while shifting, and the ports hold still in
# this mode, so they get a small budget of 100 ps. Chains 38 and 39 run on
# hclk, all others on clk.
set core_chains {}
for {set chain 0} {$chain < 38} {incr chain} {
  lappend core_chains $chain
}
set core_scan_in    [get_ports [lmap chain $core_chains { string cat "scan_in\[$chain\]" }]]
set core_scan_out   [get_ports [lmap chain $core_chains { string cat "scan_out\[$chain\]" }]]
set fabric_scan_in  [get_ports {scan_in[38] scan_in[39]}]
set fabric_scan_out [get_ports {scan_out[38] scan_out[39]}]

set_input_delay  {*}$core   -max 100 $core_scan_in
set_input_delay  {*}$core   -min 0   $core_scan_in
set_output_delay {*}$core   -max 100 $core_scan_out
set_output_delay {*}$core   -min 0   $core_scan_out
set_input_delay  {*}$fabric -max 100 $fabric_scan_in
set_input_delay  {*}$fabric -min 0   $fabric_scan_in
set_output_delay {*}$fabric -max 100 $fabric_scan_out
set_output_delay {*}$fabric -min 0   $fabric_scan_out
