source flow/load.tcl

set ::clock_tree_built 1
open_stage global_route
run_hook route
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
read_guides $stage_dir/global_route.guide

# detailed route
# The router cures antenna violations itself at the end of the route.
set layers [split $route_layers -]
detailed_route -bottom_routing_layer [lindex $layers 0] -top_routing_layer [lindex $layers 1] \
    -output_drc $stage_dir/logs/route_drc.rpt -verbose 1
report_figure router_violations [detailed_route_num_drvs]
report_figure antenna_violations [check_antennas -report_file $stage_dir/logs/route_antenna.txt]

# fill
filler_placement $fill_cells
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose

# The database and DEF are written ahead of extraction, which drops the router's patches.
save_stage route

# timing on extracted wires
extract_parasitics -ext_model_file $rcx_rules -for_timing
report_timing_figures
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $stage_dir/logs/route_paths.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $stage_dir/logs/route_hold_paths.txt
