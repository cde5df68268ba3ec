create_clock -name cfg_clk -period 2000 [get_ports cfg_clk]
set_propagated_clock [get_clocks cfg_clk]
set_clock_uncertainty -setup 30 [get_clocks cfg_clk]
set_clock_uncertainty -hold 8 [get_clocks cfg_clk]

# scan_en is held low, as in the block's functional constraints, so the lane flops load write_data
set_case_analysis 0 [get_ports scan_en]

set inputs [all_inputs -no_clocks]
set_input_delay -max 1000 -clock cfg_clk $inputs
set_input_delay -min 0 -clock cfg_clk $inputs

set_timing_derate -early 0.95
set_timing_derate -late 1.05
