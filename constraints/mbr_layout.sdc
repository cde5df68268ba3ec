source constraints/mbr_func.sdc

# scan_en is left free in the layout flow, so that its buffer tree is built for timing and the
# shift paths between scan flops get their hold repair along with the functional ones.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$core -max 0 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]

# The scan ports are timed here as the core ports beside them, in place of the functional mode's
# bounds, so that every SI pin is a clocked endpoint and the port buffers stay near the pins.
unset_path_exceptions -from [get_ports scan_in*]
unset_path_exceptions -to [get_ports scan_out*]
for {set chain 0} {$chain < 16} {incr chain} {
    set side [expr {$chain == 15 ? $control : $core}]
    set_input_delay {*}$side -max 400 [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$side -min 0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$side -max 400 [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$side -min 0 [get_ports "scan_out\[$chain\]"]
}

# Shift mode times the reset ports against their clocks and checks removal at the synchronizer
# flops. They are timed so here too, so that hold repair pads the short way from the port.
unset_path_exceptions -from [get_ports {rst_n cfg_rst_n}] -to [all_registers -async_pins]
set_input_delay {*}$core -max 0 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]
set_input_delay {*}$control -max 0 [get_ports cfg_rst_n]
set_input_delay {*}$control -min 0 [get_ports cfg_rst_n]
