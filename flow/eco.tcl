source flow/load.tcl

set ::clock_tree_built 1
open_stage route
run_hook eco
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

# timing as routed
extract_parasitics -ext_model_file $rcx_rules -for_timing
report_timing_figures

# repair round
# The fillers come out so that new and resized cells find room. Only the nets that the repair
# touched are routed again.
if {$eco_repair ne "none"} {
    remove_fillers
    global_route -start_incremental
    if {$eco_repair in {setup both}} {
        repair_timing -setup -setup_margin $setup_margin
    }
    if {$eco_repair in {hold both}} {
        repair_timing -hold -hold_margin $hold_margin
    }
    detailed_placement
    global_route -end_incremental
    set layers [split $route_layers -]
    detailed_route -bottom_routing_layer [lindex $layers 0] -top_routing_layer [lindex $layers 1] \
        -output_drc $stage_dir/logs/eco_drc.rpt -verbose 1
    report_figure router_violations [detailed_route_num_drvs]
    filler_placement $fill_cells
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
    global_connect
    check_placement -verbose
}

save_stage final
write_verilog $stage_dir/final.v

if {$eco_repair ne "none"} {
    extract_parasitics -ext_model_file $rcx_rules -for_timing
    report_timing_figures
}
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $stage_dir/logs/final_paths.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $stage_dir/logs/final_hold_paths.txt
set clock_stage final
source scripts/clock_report.tcl
