# ---------------------------------------------------------------------------
# vfu_top.wrapper.sdc
# Port budgets of the top's timing view, functional mode
# ---------------------------------------------------------------------------

# The wrapper holds one instance of the top's timing view, and its ports
# carry the top's names. The model's arcs already carry the top's derates,
# so none are set here. The readback sets the latency of the model's clock
# pins from the top's budget reference register.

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

set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# ===========================================================================
# Port environment
# ===========================================================================

# The clock ports take no driver, so that the model's clock pins see the
# ideal edges that the budgets count from.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 6 [all_outputs]

# ===========================================================================
# Port budgets
# ===========================================================================

# Same figures as the top's own functional constraints, counted from the
# ideal clock edge at the wrapper's ports

# West pixel stream
set_input_delay  -clock clk -max 275 [get_ports {pix_tdata* pix_tvalid pix_tlast pix_tuser}]
set_input_delay  -clock clk -min 0   [get_ports {pix_tdata* pix_tvalid pix_tlast pix_tuser}]
set_output_delay -clock clk -max 310 [get_ports pix_tready]
set_output_delay -clock clk -min 0   [get_ports pix_tready]

# East result stream
set_output_delay -clock clk -max 345 [get_ports {res_tdata* res_tvalid res_tlast res_tuser}]
set_output_delay -clock clk -min 0   [get_ports {res_tdata* res_tvalid res_tlast res_tuser}]
set_input_delay  -clock clk -max 345 [get_ports res_tready]
set_input_delay  -clock clk -min 0   [get_ports res_tready]

# North eviction stream
set_output_delay -clock clk -max 310 [get_ports {evict_data* evict_valid evict_last}]
set_output_delay -clock clk -min 0   [get_ports {evict_data* evict_valid evict_last}]
set_input_delay  -clock clk -max 310 [get_ports evict_ready]
set_input_delay  -clock clk -min 0   [get_ports evict_ready]

# South AHB-Lite slave
set_input_delay  -clock hclk -max 1000 [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite \
                                                  ahb_hsize* ahb_hwdata* ahb_hready}]
set_input_delay  -clock hclk -min 0    [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite \
                                                  ahb_hsize* ahb_hwdata* ahb_hready}]
set_output_delay -clock hclk -max 1100 [get_ports {ahb_hreadyout ahb_hrdata* ahb_hresp}]
set_output_delay -clock hclk -min 0    [get_ports {ahb_hreadyout ahb_hrdata* ahb_hresp}]

# Scan ports, chains 38 and 39 on hclk
set core_chains {}
for {set chain 0} {$chain < 38} {incr chain} {
  lappend core_chains $chain
}
set core_scan_in    [get_ports [lmap chain $core_chains { string cat "scan_in\[$chain\]" }]]
set core_scan_out   [get_ports [lmap chain $core_chains { string cat "scan_out\[$chain\]" }]]
set fabric_scan_in  [get_ports {scan_in[38] scan_in[39]}]
set fabric_scan_out [get_ports {scan_out[38] scan_out[39]}]

set_input_delay  -clock clk  -max 100 $core_scan_in
set_input_delay  -clock clk  -min 0   $core_scan_in
set_output_delay -clock clk  -max 100 $core_scan_out
set_output_delay -clock clk  -min 0   $core_scan_out
set_input_delay  -clock hclk -max 100 $fabric_scan_in
set_input_delay  -clock hclk -min 0   $fabric_scan_in
set_output_delay -clock hclk -max 100 $fabric_scan_out
set_output_delay -clock hclk -min 0   $fabric_scan_out

# ===========================================================================
# Asynchronous resets
# ===========================================================================

set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n hresetn}]
set_false_path -hold -from [get_ports {rst_n hresetn}]

# ===========================================================================
# Clock crossings
# ===========================================================================

set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk]  -to [get_clocks hclk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk]  -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
