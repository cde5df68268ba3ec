create_clock -name clk -period 1000 [get_ports clk]
set_propagated_clock [all_clocks]
set_input_delay 400 -clock clk [get_ports d]
set_output_delay 400 -clock clk [get_ports q]
set_load 5 [get_ports q]

# loads of the block's path to pix_valid, in place of parasitics
foreach {net load} {c1 49 c2 23 c3 17.5 c4 14 c5 17 c6 39 state 3 n1 0.8 n2 9 n3 1.8 n4 21 n5 8.8 n6 4} {
    set_load $load [get_nets $net]
}
