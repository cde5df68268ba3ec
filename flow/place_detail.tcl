source flow/load.tcl

open_stage scan_stitch
check_constraints place_detail
run_hook place_detail

# repair
# Every port that switches gets a buffer of its own, which later repairs leave in place.
buffer_ports
estimate_parasitics -placement
repair_design
repair_timing -setup

# legalize
detailed_placement
improve_placement
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

report_placement
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $stage_dir/logs/place_detail_paths.txt

save_stage place_detail
write_verilog $stage_dir/place_detail.v
