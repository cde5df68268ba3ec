create_clock -name clk -period 2000 [get_ports clk]
set_propagated_clock [get_clocks clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# scan_en is held low, as in the block's functional constraints, so the gates follow their enables
set_case_analysis 0 [get_ports scan_en]

set inputs [get_ports {a b d enable0 enable1 select}]
set_input_delay -max 1000 -clock clk $inputs
set_input_delay -min 0 -clock clk $inputs

set_timing_derate -early 0.95
set_timing_derate -late 1.05
