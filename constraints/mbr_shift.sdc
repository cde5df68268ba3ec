source /opt/signoff/sdc.tcl

# clocks
# The tester drives both clock ports with the 10 ns shift clock, in phase.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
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

# scan_en and scan_mode are held high while the chains shift, so that every scan flop takes its SI
# input, every clock gate is open and the reset ports bypass the synchronizers.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set macros [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64 */fakeregfile_128x64}]
set_timing_derate -early -cell_delay 0.90 $macros
set_timing_derate -late -cell_delay 1.10 $macros

# clk: core ports and scan chains 0 to 14
set core [at_mean_arrival clk]
set core_in [get_ports -filter "direction == input" {rst_n cmd_* coef_* pix_* m_axi_*}]
set core_out [get_ports -filter "direction == output" {cmd_* coef_* pix_* m_axi_*}]
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_in [get_ports "scan_in\[$chain\]"]
    lappend core_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max 3000 $core_in
set_input_delay {*}$core -min 0 $core_in
set_output_delay {*}$core -max 3000 $core_out
set_output_delay {*}$core -min 0 $core_out

# cfg_clk: control ports and scan chain 15
set control [at_mean_arrival cfg_clk]
set control_in [get_ports -filter "direction == input" {cfg_rst_n s_axil_* scan_in[15]}]
set control_out [get_ports -filter "direction == output" {s_axil_* irq scan_out[15]}]
set_input_delay {*}$control -max 3000 $control_in
set_input_delay {*}$control -min 0 $control_in
set_output_delay {*}$control -max 3000 $control_out
set_output_delay {*}$control -min 0 $control_out
