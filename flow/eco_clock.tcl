source flow/load.tcl

# The ECO starts from the routed layout of the flow's own build folder and writes into its own.
set start_dir build/$design
set table $::env(ECO_TABLE)
set stop_after ""
if {[info exists ::env(ECO_STOP)]} { set stop_after $::env(ECO_STOP) }
file mkdir $stage_dir/logs

set ::clock_tree_built 1
read_db $start_dir/final.odb
read_libraries
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

# the table
# A start layout that differs from the one the table was made for stops the stage here.
set changes {}
foreach line [read_list $table] {
    if {[string match "#*" $line]} continue
    lassign [split $line \t] name old new reason
    set inst [[block] findInst $name]
    if {$inst eq "NULL"} {
        error "eco: $name is not in the start layout"
    }
    if {[[$inst getMaster] getName] ne $old} {
        error "eco: $name is [[$inst getMaster] getName] in the start layout, not $old"
    }
    if {[[ord::get_db] findMaster $new] eq "NULL"} {
        error "eco: no cell $new for $name"
    }
    lappend changes [list $name $old $new]
}
if {![llength $changes]} { error "eco: no change in $table" }
report_figure eco_changes [llength $changes]

# resize in place
# Every other cell is locked while the resized ones are legalized, so that only a resized cell
# that no longer fits at its origin moves.
remove_fillers
set nets {}
set origins [dict create]
foreach change $changes {
    lassign $change name old new
    set inst [[block] findInst $name]
    dict set origins $name [$inst getLocation]
    replace_cell $name $new
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { lappend nets $net }
    }
}
set nets [lsort -unique $nets]
set locked {}
foreach inst [[block] getInsts] {
    if {[dict exists $origins [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
set moved 0
dict for {name origin} $origins {
    lassign $origin x0 y0
    lassign [[[block] findInst $name] getLocation] x1 y1
    if {$x1 != $x0 || $y1 != $y0} {
        incr moved
        puts [format "eco: %s moved from (%.3f, %.3f) to (%.3f, %.3f) um" $name \
            [microns $x0] [microns $y0] [microns $x1] [microns $y1]]
    }
}
report_figure eco_cells_moved $moved
check_placement -verbose

# incremental global route of the nets whose pins changed
global_route -start_incremental
foreach net $nets { odb::dbWire_destroy [$net getWire] }
# Without -allow_congestion an overflow stops the stage here.
global_route -end_incremental
report_figure overflow 0
report_figure eco_nets_rerouted [llength $nets]
puts "eco: nets rerouted: [join [lmap net $nets { $net getName }] { }]"

# The global routes and the rerouted nets are kept, so that the change can be judged here, with
# the rerouted nets on their global routes and every other net on the start layout's extraction.
save_stage global_route
write_guides $stage_dir/global_route.guide
set handle [open $stage_dir/eco_nets.txt w]
puts $handle [join [lmap net $nets { $net getName }] \n]
close $handle
if {$stop_after eq "global_route"} { exit }

# detailed route
set layers [split $route_layers -]
detailed_route -bottom_routing_layer [lindex $layers 0] -top_routing_layer [lindex $layers 1] \
    -output_drc $stage_dir/logs/eco_drc.rpt -verbose 1
report_figure router_violations [detailed_route_num_drvs]
report_figure antenna_violations [check_antennas -report_file $stage_dir/logs/eco_antenna.txt]

# fill
filler_placement $fill_cells
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose

save_stage final
write_verilog $stage_dir/final.v

# timing on extracted wires
extract_parasitics -ext_model_file $rcx_rules -for_timing
report_timing_figures
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $stage_dir/logs/final_paths.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $stage_dir/logs/final_hold_paths.txt
