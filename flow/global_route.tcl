source flow/load.tcl

set ::clock_tree_built 1
open_stage cts
run_hook global_route
set_propagated_clock [all_clocks]

# global route
# Capacity is cut on every layer for the detailed router's detours. The reserved M7 tracks are
# obstructions from the floorplan on, so the router already counts them as taken.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $route_layers $route_adjustment
# Without -allow_congestion an overflow stops the stage here, and the report names its places.
set congestion $stage_dir/logs/global_route_congestion.rpt
file delete $congestion
global_route -congestion_report_file $congestion -verbose
report_figure overflow 0

# timing on the global routes
estimate_parasitics -global_routing
report_figure setup_wns_grt_ps [format %.1f [sta::worst_slack -max]]
report_figure setup_tns_grt_ps [format %.1f [sta::total_negative_slack -max]]
report_figure hold_wns_grt_ps [format %.1f [sta::worst_slack -min]]
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $stage_dir/logs/global_route_paths.txt

# repair on the global routes
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
check_placement -verbose

# judgement before detailed routing
report_placement
estimate_parasitics -global_routing
set wns [sta::worst_slack -max]
report_timing_figures
report_checks -path_delay min -group_path_count 5 -digits 1 > $stage_dir/logs/global_route_hold_paths.txt
if {$wns < $route_least_wns} {
    error "global_route: setup slack [format %.1f $wns] ps is below $route_least_wns ps"
}

save_stage global_route
write_guides $stage_dir/global_route.guide
