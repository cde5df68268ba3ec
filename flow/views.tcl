source flow/load.tcl

# One corner is loaded in each session. With several, every view gets the slow corner's
# clock-to-output, which hides hold misses at the chip level.
set view_corner $::env(VIEW_CORNER)
set view_dir $::env(VIEW_DIR)
set corners [list $view_corner [string toupper $view_corner]]
set constraints $::env(VIEW_SDC)

set ::clock_tree_built 1
open_stage final
set_propagated_clock [all_clocks]

# parasitics
extract_parasitics -ext_model_file $rcx_rules
write_spef $view_dir/${design}_$view_corner.spef
read_spef $view_dir/${design}_$view_corner.spef

# timing model
write_timing_model -corner $view_corner -library_name ${design}_$view_corner $view_dir/${design}_$view_corner.lib
report_timing_figures
