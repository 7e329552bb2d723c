# ---------------------------------------------------------------------------
# vfu_top.shift.sdc
# Top-level constraints, scan shift mode
# ---------------------------------------------------------------------------

# ===========================================================================
# Shift clocks on both clock ports
# ===========================================================================

set shift_period 5000
set core_period  689.6

create_clock -name clk  -period $shift_period [get_ports clk]
create_clock -name hclk -period $shift_period [get_ports hclk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold  8  [get_clocks hclk]

# ===========================================================================
# Mode
# ===========================================================================

# Shift enable and scan mode held high, so every scan flop loads its SI pin,
# every clock gate is open and the resets come straight from their pins.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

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

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 6 [all_outputs]

# ===========================================================================
# Port budgets
# ===========================================================================

source /opt/signoff/sdc.tcl
set core   [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# The tester drives and samples every port at a fifth of the shift period.
set tester [expr {0.2 * $shift_period}]

# Chains 38 and 39 run on hclk, all others on clk.
set core_chains {}
for {set chain 0} {$chain < 38} {incr chain} {
  lappend core_chains $chain
}
set core_scan_in  [lmap chain $core_chains { string cat "scan_in\[$chain\]" }]
set core_scan_out [lmap chain $core_chains { string cat "scan_out\[$chain\]" }]

set core_inputs [get_ports [concat {pix_tdata* pix_tvalid pix_tlast pix_tuser res_tready \
                                    evict_ready} $core_scan_in]]
set core_outputs [get_ports [concat {pix_tready res_tdata* res_tvalid res_tlast res_tuser \
                                     evict_data* evict_valid evict_last} $core_scan_out]]
set fabric_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* \
                              ahb_hwdata* ahb_hready scan_in[38] scan_in[39]}]
set fabric_outputs [get_ports {ahb_hreadyout ahb_hrdata* ahb_hresp scan_out[38] scan_out[39]}]

set_input_delay  {*}$core   -max $tester $core_inputs
set_input_delay  {*}$core   -min 0       $core_inputs
set_output_delay {*}$core   -max $tester $core_outputs
set_output_delay {*}$core   -min 0       $core_outputs
set_input_delay  {*}$fabric -max $tester $fabric_inputs
set_input_delay  {*}$fabric -min 0       $fabric_inputs
set_output_delay {*}$fabric -max $tester $fabric_outputs
set_output_delay {*}$fabric -min 0       $fabric_outputs

# ===========================================================================
# Clock crossings
# ===========================================================================

# No chain mixes the two domains, but the functional crossings stay in the
# layout. They keep the functional bound, and hold does not apply between
# the separately driven clock ports.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk]  -to [get_clocks hclk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk]  -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# ===========================================================================
# Resets
# ===========================================================================

# Scan mode bypasses the synchronizers, and the tester changes rst_n and
# hresetn only between patterns, never next to a shift edge. Their paths are
# bounded to one shift period, which also covers the bypass through to
# ahb_hreadyout under its output delay, and hold does not apply.
set_max_delay $shift_period -ignore_clock_latency -from [get_ports {rst_n hresetn}]
set_false_path -hold -from [get_ports {rst_n hresetn}]
