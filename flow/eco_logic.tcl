source flow/load.tcl

# A functional ECO starts from the routed layout of an earlier ECO and writes into its own folder.
set start_dir $::env(ECO_START)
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

proc find_pin {name} {
    lassign [split $name /] inst_name pin
    set inst [[block] findInst $inst_name]
    if {$inst eq "NULL"} { error "eco: no instance $inst_name for $name" }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "eco: $inst_name has no pin $pin" }
    return $iterm
}

proc find_net {name} {
    set net [[block] findNet $name]
    if {$net eq "NULL"} { error "eco: no net $name in the start layout" }
    return $net
}

proc driver_location {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [[$iterm getInst] getLocation] }
    }
    error "eco: net [$net getName] has no driver"
}

# the table
# Every name is checked against the start layout before anything changes, so a table made for
# another layout stops the stage here. A gate may take the output of a gate listed above it.
set gates {}
set new_nets {}
foreach line [read_list $table] {
    if {[string match "#*" $line]} continue
    lassign [split $line \t] name cell inputs output loads from location reason
    if {[[block] findInst $name] ne "NULL"} { error "eco: $name is already in the start layout" }
    if {[[ord::get_db] findMaster $cell] eq "NULL"} { error "eco: no cell $cell for $name" }
    if {[[block] findNet $output] ne "NULL"} { error "eco: net $output is already in the start layout" }
    foreach input $inputs {
        lassign [split $input =] pin net_name
        if {$net_name ni $new_nets} { find_net $net_name }
    }
    if {$loads ne "-"} {
        set from_net [find_net $from]
        foreach load $loads {
            if {[[find_pin $load] getNet] ne $from_net} { error "eco: $load is not on $from in the start layout" }
        }
    }
    lappend new_nets $output
    lappend gates [list $name $cell $inputs $output $loads $from $location]
}
if {![llength $gates]} { error "eco: no gate in $table" }
report_figure eco_cells_added [llength $gates]

# new gates
# Each gate that takes over loads is put down at the driver of its first input, unless the table
# gives its location, then legalized with every other cell locked.
remove_fillers
set touched {}
set added {}
foreach gate $gates {
    lassign $gate name cell inputs output loads from
    set inst [odb::dbInst_create [block] [[ord::get_db] findMaster $cell] $name]
    lappend added $name
    set out_net [odb::dbNet_create [block] $output]
    lappend touched $out_net
    foreach input $inputs {
        lassign [split $input =] pin net_name
        set net [find_net $net_name]
        [$inst findITerm $pin] connect $net
        lappend touched $net
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { $iterm connect $out_net }
    }
    if {$loads ne "-"} {
        lappend touched [find_net $from]
        foreach load $loads {
            set iterm [find_pin $load]
            $iterm disconnect
            $iterm connect $out_net
        }
    }
}

foreach gate $gates {
    lassign $gate name cell inputs output loads from location
    set inst [[block] findInst $name]
    if {$location ne "-"} {
        $inst setLocation {*}[lmap value $location { dbu $value }]
    } elseif {$loads ne "-"} {
        $inst setLocation {*}[driver_location [find_net [lindex [split [lindex $inputs 0] =] 1]]]
    } else {
        continue
    }
    $inst setPlacementStatus PLACED
}
# A gate that only feeds other new gates goes halfway between its driver and their middle.
foreach gate $gates {
    lassign $gate name cell inputs output loads from location
    if {$loads ne "-" || $location ne "-"} continue
    set inst [[block] findInst $name]
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [[find_net $output] getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
        incr count
    }
    lassign [driver_location [find_net [lindex [split [lindex $inputs 0] =] 1]]] x y
    $inst setLocation [expr {($x + $sum_x / $count) / 2}] [expr {($y + $sum_y / $count) / 2}]
    $inst setPlacementStatus PLACED
}
set touched [lsort -unique $touched]

set locked {}
foreach inst [[block] getInsts] {
    if {[$inst getName] in $added || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
foreach gate $gates {
    set inst [[block] findInst [lindex $gate 0]]
    lassign [$inst getLocation] x y
    puts [format "eco: %s %s at (%.3f, %.3f) um" [$inst getName] [[$inst getMaster] getName] [microns $x] [microns $y]]
}
check_placement -verbose
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# incremental global route of the new nets and the nets that lost or gained a pin
global_route -start_incremental
foreach net $touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
# Without -allow_congestion an overflow stops the stage here.
global_route -end_incremental
report_figure overflow 0
report_figure eco_nets_rerouted [llength $touched]
puts "eco: nets rerouted: [join [lmap net $touched { $net getName }] { }]"

save_stage global_route
write_guides $stage_dir/global_route.guide
set handle [open $stage_dir/eco_nets.txt w]
puts $handle [join [lmap net $touched { $net getName }] \n]
close $handle
estimate_parasitics -global_routing
report_timing_figures
if {$stop_after eq "global_route"} { exit }

# detailed route
set layers [split $route_layers -]
detailed_route -bottom_routing_layer [lindex $layers 0] -top_routing_layer [lindex $layers 1] \
    -output_drc $stage_dir/logs/eco_drc.rpt -verbose 1
report_figure router_violations [detailed_route_num_drvs]
report_figure antenna_violations [check_antennas -report_file $stage_dir/logs/eco_antenna.txt]

# fill
filler_placement $fill_cells
global_connect
check_placement -verbose

save_stage final
write_verilog $stage_dir/final.v

# timing on extracted wires
extract_parasitics -ext_model_file $rcx_rules -for_timing
report_timing_figures
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $stage_dir/logs/final_paths.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $stage_dir/logs/final_hold_paths.txt
foreach gate $gates {
    set name [lindex $gate 0]
    with_output_to_variable text { report_checks -through [get_pins $name/Y] -path_delay max -digits 1 }
    regexp {(-?[0-9.]+)\s+slack} $text -> setup
    with_output_to_variable text { report_checks -through [get_pins $name/Y] -path_delay min -digits 1 }
    regexp {(-?[0-9.]+)\s+slack} $text -> hold
    puts [format "eco: %s setup %s ps, hold %s ps" $name $setup $hold]
}
