source flow/load.tcl

open_stage pdn
run_hook place_global

global_placement -timing_driven -density $place_density
report_placement

save_stage place_global
write_verilog $stage_dir/place_global.v
