# CLOCKS
create_clock -name core_clk -period $core_period [get_ports clk]
create_clock -name axi_clk -period $axi_period [get_ports s_axi_aclk]

set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# The two clock ports may see their edges up to 100 ps apart at the block's
# boundary, so that skew is added to every crossing in both directions.
foreach {launch capture} {core_clk axi_clk axi_clk core_clk} {
    set_clock_uncertainty -from $launch -to $capture -setup 0.3
    set_clock_uncertainty -from $launch -to $capture -hold 0.15
}

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
