source /opt/signoff/sdc.tcl

# clocks
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name cfg_clk -period 2000 [get_ports cfg_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# clk and cfg_clk reach their ports through separate paths of the chip's tree, and the chip keeps
# their edges within 30 ps of each other at every corner, either one first (interface, Clocks, resets
# and test). Paths between the two clocks carry that skew on top of the uncertainty, in both
# directions and for setup and hold.
set port_skew 30
foreach {from to} {clk cfg_clk cfg_clk clk} {
    set_clock_uncertainty -setup [expr {30 + $port_skew}] -from [get_clocks $from] -to [get_clocks $to]
    set_clock_uncertainty -hold [expr {8 + $port_skew}] -from [get_clocks $from] -to [get_clocks $to]
}

# scan_en and scan_mode are held low in functional mode, so that the clock gates follow their
# enables and the reset synchronizers drive the resets.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [get_ports -filter "direction == output" {cmd_* coef_* pix_*}]
set_load 10 [get_ports -filter "direction == output" {m_axi_* s_axil_* irq scan_out*}]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set macros [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64 */fakeregfile_128x64}]
set_timing_derate -early -cell_delay 0.90 $macros
set_timing_derate -late -cell_delay 1.10 $macros

# clk: commands, coefficients, pixels
set core [at_mean_arrival clk]
set streams_in [get_ports -filter "direction == input" {cmd_* coef_* pix_*}]
set streams_out [get_ports -filter "direction == output" {cmd_* coef_* pix_*}]
set_input_delay {*}$core -max 400 $streams_in
set_input_delay {*}$core -min 0 $streams_in
set_output_delay {*}$core -max 400 $streams_out
set_output_delay {*}$core -min 0 $streams_out

# clk: reference fetch
set fetch_in [get_ports -filter "direction == input" m_axi_*]
set fetch_out [get_ports -filter "direction == output" m_axi_*]
set_input_delay {*}$core -max 550 $fetch_in
set_input_delay {*}$core -min 0 $fetch_in
set_output_delay {*}$core -max 550 $fetch_out
set_output_delay {*}$core -min 0 $fetch_out

# cfg_clk: AXI4-Lite and interrupt
set control [at_mean_arrival cfg_clk]
set control_in [get_ports -filter "direction == input" s_axil_*]
set control_out [get_ports -filter "direction == output" {s_axil_* irq}]
set_input_delay {*}$control -max 1000 $control_in
set_input_delay {*}$control -min 0 $control_in
set_output_delay {*}$control -max 1000 $control_out
set_output_delay {*}$control -min 0 $control_out

# resets
# rst_n and cfg_rst_n assert at any time and are timed only to the asynchronous clears of the
# two-flop synchronizers in mbr_reset_sync, the only registers with such a pin. A bound of one core
# period keeps those wires short. Removal is not checked, because the release is synchronized again
# and the assertion has no clock edge to hold against.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n cfg_rst_n}] -to [all_registers -async_pins]
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}] -to [all_registers -async_pins]

# scan ports
# The chains carry data only in shift mode, where the scan ports have their budgets. In functional
# mode a scan input reaches only SI pins, which scan_en holds off, and a scan output follows the last
# flop of its chain, so both are bounded by one core period instead, and the inputs need no hold.
set_max_delay 1000 -ignore_clock_latency -from [get_ports scan_in*]
set_false_path -hold -from [get_ports scan_in*]
set_max_delay 1000 -ignore_clock_latency -to [get_ports scan_out*]
