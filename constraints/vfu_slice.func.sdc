# ---------------------------------------------------------------------------
# vfu_slice.func.sdc
# Slice constraints, functional mode
# ---------------------------------------------------------------------------

# ===========================================================================
# Core clock
# ===========================================================================

set period 689.6

create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# ===========================================================================
# Mode
# ===========================================================================

# Shift enable held low, so the scan multiplexers and clock-gate test pins
# take their functional inputs.
set_case_analysis 0 [get_ports scan_en]

# ===========================================================================
# Derates
# ===========================================================================

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The payload and table macros have typical views only, so they take 10%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram_256x128]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# ===========================================================================
# Design rules
# ===========================================================================

set_max_fanout 32 [current_design]

# ===========================================================================
# Port environment
# ===========================================================================

# Neighbour's port buffer, and its input pin plus 12 um of channel wire
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# ===========================================================================
# Port budgets
# ===========================================================================

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Every hop between partitions is register to register across the 12 um
# channel. The driving slice has 130 ps from its clock to the port (after
# uncertainty), the channel takes 10 ps, and the receiving slice keeps the
# rest. A hop must also arrive no earlier than 20 ps after the clock.
set hop_out_max [expr {$period - 150}]
set hop_in_max  160
set hop_min     20

set hop_inputs [get_ports {reset_in record_in* result_in* credit_in* evict_in_data* \
                           evict_in_valid evict_in_last evict_out_ready slice_id* scan_in*}]
set hop_outputs [get_ports {reset_out record_out* result_out* credit_out* evict_out_data* \
                            evict_out_valid evict_out_last evict_in_ready scan_out*}]

set_input_delay  {*}$outside -max $hop_in_max $hop_inputs
set_input_delay  {*}$outside -min $hop_min    $hop_inputs
set_output_delay {*}$outside -max $hop_out_max      $hop_outputs
set_output_delay {*}$outside -min [expr {-$hop_min}] $hop_outputs
