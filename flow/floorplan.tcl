source flow/load.tcl

foreach lef [read_list $kit_dir/lef.list] {
    read_lef $lef
}
read_libraries
read_verilog $stage_dir/synth/$design.v
link_design $design
read_constraints
check_constraints floorplan
run_hook floorplan

# outline
set core_x0 $core_margin_x
set core_y0 $core_margin_y
set core_x1 [expr {$die_width - $core_margin_x}]
set core_y1 [expr {$die_height - $core_margin_y}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $tracks_script
set_routing_layers -signal $signal_layers -clock $clock_layers

source flow/macro_keys.tcl

proc size_of {inst} {
    set master [$inst getMaster]
    return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}

# The macros' signal pins are M4 bars drawn on a 48 nm grid from their origin, so each macro
# stands on a multiple of the M4 track pitch, upwards unless that leaves the core. Off that pitch
# the router finds no access point on any of them.
proc put_macro {inst x y orientation} {
    set tracks [[block] findTrackGrid [[[ord::get_db] getTech] findLayer M4]]
    set pitch [expr {[lindex [$tracks getGridY] 1] - [lindex [$tracks getGridY] 0]}]
    set y_dbu [expr {int(ceil([dbu $y] / double($pitch))) * $pitch}]
    if {$y_dbu + [[$inst getMaster] getHeight] > [[[block] getCoreArea] yMax]} {
        set y_dbu [expr {$y_dbu - $pitch}]
    }
    place_macro -macro_name [$inst getName] -location [list $x [microns $y_dbu]] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}

set caches [find_macros fakeram_256x64 *refcache* 4]
set transposes [find_macros fakeregfile_64x64 *transpose* 4]
set queues [find_macros fakeregfile_128x64 *coef_queue* 2]
set buffers [find_macros fakeregfile_128x64 *pred_buf* 1]

# reference cache
# RC0 to RC3 stand in one row along the north edge, each pair facing its read channel.
lassign [size_of [lindex $caches 0]] cache_width cache_height
set cache_y [expr {$core_y1 - $cache_height}]
set rc3_x [expr {$core_x1 - $cache_width}]
set rc2_x [expr {$rc3_x - $cache_channel - $cache_width}]
set rc1_x [expr {$rc2_x - $cache_width}]
set rc0_x [expr {$rc1_x - $cache_channel - $cache_width}]
put_macro [lindex $caches 0] $rc0_x $cache_y MY
put_macro [lindex $caches 1] $rc1_x $cache_y R0
put_macro [lindex $caches 2] $rc2_x $cache_y MY
put_macro [lindex $caches 3] $rc3_x $cache_y R0

# transpose memory
# TP0 to TP3 stand 2 x 2 in the south centre, both columns facing the engines' channel.
lassign [size_of [lindex $transposes 0]] transpose_width transpose_height
set middle_x [expr {($core_x0 + $core_x1) / 2.0}]
set left_x [expr {$middle_x - $transpose_channel / 2.0 - $transpose_width}]
set right_x [expr {$middle_x + $transpose_channel / 2.0}]
put_macro [lindex $transposes 0] $left_x $core_y0 MY
put_macro [lindex $transposes 1] $left_x [expr {[microns [[[lindex $transposes 0] getBBox] yMax]] + $macro_stack_gap}] MY
put_macro [lindex $transposes 2] $right_x $core_y0 R0
put_macro [lindex $transposes 3] $right_x [expr {[microns [[[lindex $transposes 2] getBBox] yMax]] + $macro_stack_gap}] R0

# coefficient queue
lassign [size_of [lindex $queues 0]] queue_width queue_height
set middle_y [expr {($core_y0 + $core_y1) / 2.0}]
put_macro [lindex $queues 0] $core_x0 [expr {$middle_y - $queue_height}] MY
put_macro [lindex $queues 1] $core_x0 [expr {[microns [[[lindex $queues 0] getBBox] yMax]] + $macro_stack_gap}] MY

# prediction buffer
# PB faces the lanes, with the reconstruction unit in the rows between it and the east edge.
lassign [size_of [lindex $buffers 0]] buffer_width buffer_height
put_macro [lindex $buffers 0] [expr {$core_x1 - $buffer_inset - $buffer_width}] [expr {$middle_y - $buffer_height / 2.0}] R0

# macro legality
set macros [concat $caches $transposes $queues $buffers]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set core [[block] getCoreArea]
foreach inst $macros {
    set box [$inst getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    if {$x0 % $grid || $y0 % $grid} {
        error "floorplan: [$inst getName] is off the manufacturing grid"
    }
    if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
        error "floorplan: [$inst getName] lies outside the core"
    }
    foreach other $macros {
        if {$other eq $inst} continue
        set near [$other getBBox]
        set gap_x [expr {max([$near xMin] - $x1, $x0 - [$near xMax])}]
        set gap_y [expr {max([$near yMin] - $y1, $y0 - [$near yMax])}]
        if {$gap_x < 0 && $gap_y < 0} {
            error "floorplan: [$inst getName] overlaps [$other getName]"
        }
        set gap [microns [expr {max($gap_x, $gap_y)}]]
        if {$gap > 2 * $macro_halo && $gap < 2 * $macro_halo + $least_row_width} {
            error "floorplan: rows of [format %.2f $gap] um between [$inst getName] and [$other getName] get no tap"
        }
    }
    foreach gap [list [expr {$x0 - [$core xMin]}] [expr {$y0 - [$core yMin]}] [expr {[$core xMax] - $x1}] [expr {[$core yMax] - $y1}]] {
        set gap [microns $gap]
        if {$gap > $macro_halo && $gap < $macro_halo + $least_row_width} {
            error "floorplan: rows of [format %.2f $gap] um between [$inst getName] and the core edge get no tap"
        }
    }
}

# halos and taps
# Rows are cut around each macro, and a placement blockage over the same halo keeps global
# placement out of it too.
set halo [dbu $macro_halo]
foreach inst $macros {
    set box [$inst getBBox]
    odb::dbBlockage_create [block] [expr {max([$box xMin] - $halo, [$core xMin])}] [expr {max([$box yMin] - $halo, [$core yMin])}] \
        [expr {min([$box xMax] + $halo, [$core xMax])}] [expr {min([$box yMax] + $halo, [$core yMax])}]
}
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# pins
# Each stretch is held clear of the macros that stand on its edge.
set macro_keys [macro_keys $caches $transposes $queues $buffers]
set edge_length [dict create left $die_height right $die_height top $die_width bottom $die_width]
set stretch_file [open $stage_dir/pin_stretches.txt w]
foreach {edge share patterns} $pin_regions {
    lassign [pin_stretch $macro_keys $edge $share [dict get $edge_length $edge]] start end
    set start [format %.3f $start]
    set end [format %.3f $end]
    set reached [stretch_macros $macro_keys $edge $start $end $pin_crossed_macros]
    if {[llength $reached]} {
        error "floorplan: the $edge stretch $start-$end of $patterns reaches [join $reached {, }]"
    }
    set names [lmap port [get_ports $patterns] {get_name $port}]
    set_io_pin_constraint -pin_names $names -region $edge:$start-$end
    report_figure "pins_${edge}_[lindex $patterns 0]" "$start-$end um, [llength $names] pins"
    puts $stretch_file [list $edge $start $end $patterns]
}
close $stretch_file
set assigned {}
foreach {edge share patterns} $pin_regions {
    lappend assigned {*}[lmap port [get_ports $patterns] {get_name $port}]
}
set unplaced [lmap port [get_ports *] {
    set name [get_name $port]
    if {$name in $assigned} continue
    set name
}]
if {[llength $unplaced]} {
    error "floorplan: ports without an edge: $unplaced"
}
# West and east pins keep clear of the M6 straps, which reach past the core edge to the pins and
# would break end-of-line spacing to a pin on their track.
set strap_keep [expr {$m6_width / 2.0 + 0.1}]
set strap_gaps {}
for {set y [expr {$core_y0 + $m6_offset}]} {$y < $core_y1} {set y [expr {$y + $m6_pitch / 2.0}]} {
    foreach edge {left right} {
        lappend strap_gaps -exclude [format "%s:%.3f-%.3f" $edge [expr {$y - $strap_keep}] [expr {$y + $strap_keep}]]
    }
}
place_pins -hor_layers $pin_hor_layers -ver_layers $pin_ver_layers -corner_avoidance 2.0 {*}$strap_gaps

# figures
# The outline is held to the cell area that the scan swap will give, so each flop is counted at the
# size of its scan twin.
set db [ord::get_db]
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[$master getType] eq "CORE_WELLTAP" || [$master isEndCap]} {
        set tap_area [expr {$tap_area + $area}]
        continue
    }
    if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(R|L|SL)$} [$master getName] -> drive flavour]} {
        set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
        set area [expr {[microns [$twin getWidth]] * [microns [$twin getHeight]]}]
    }
    set cell_area [expr {$cell_area + $area}]
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set wanted [expr {($cell_area + $macro_area) / ($target_utilization / 100.0)}]
report_figure die_um "$die_width x $die_height"
report_figure core_area_um2 [format %.1f $core_area]
report_figure macro_area_um2 [format %.1f $macro_area]
report_figure scan_cell_area_um2 [format %.1f $cell_area]
report_figure tap_area_um2 [format %.1f $tap_area]
report_figure utilization_pct [format %.1f $utilization]
report_figure core_for_target_um [format "%.1f x %.1f" [expr {sqrt($wanted * $target_aspect)}] [expr {sqrt($wanted / $target_aspect)}]]
if {abs($utilization - $target_utilization) > 2.0} {
    puts "Warning: the outline gives [format %.1f $utilization]% with scan flops, not $target_utilization%"
}

save_stage floorplan
