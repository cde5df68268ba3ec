source flow/load.tcl

# a copy of a parasitics file without the named nets
proc spef_without {in out names} {
    set dropped [dict create]
    foreach name $names { dict set dropped $name 1 }
    set source [open $in]
    set sink [open $out w]
    set section ""
    set skipped {}
    set skipping 0
    while {[gets $source line] >= 0} {
        if {[string match {\*NAME_MAP*} $line]} { set section map }
        if {$section eq "map" && [regexp {^(\*[0-9]+) (\S+)$} $line -> id name]} {
            if {[dict exists $dropped [string map {\\ {}} $name]]} { dict set skipped $id 1 }
        } elseif {[regexp {^\*D_NET (\S+)} $line -> id]} {
            set section nets
            set skipping [dict exists $skipped $id]
        }
        if {!$skipping} { puts $sink $line }
        if {$skipping && $line eq "*END"} { set skipping 0 }
    }
    close $source
    close $sink
    if {[dict size $skipped] != [llength $names]} {
        error "spef_without: found [dict size $skipped] of [llength $names] nets in $in"
    }
}

# One corner is loaded in each session, as for the timing models.
set clock_corner $::env(CLOCK_CORNER)
set corners [list $clock_corner [string toupper $clock_corner]]
set gate_stage $::env(GATE_STAGE)

if {$gate_stage ne "place_detail"} { set ::clock_tree_built 1 }
open_stage $gate_stage
if {$gate_stage eq "place_detail"} {
    estimate_parasitics -placement
} elseif {$gate_stage eq "global_route"} {
    set_propagated_clock [all_clocks]
    read_guides $stage_dir/global_route.guide
    estimate_parasitics -global_routing
    # On an ECO's global routes every net but the rerouted ones keeps its extracted wires, from the
    # start layout's run of this report.
    if {[file exists $stage_dir/eco_nets.txt]} {
        set start_spef build/$design/gate_timing_$clock_corner.spef
        if {![file exists $start_spef]} { error "gate_timing: no $start_spef; run it on the start layout first" }
        set kept $stage_dir/gate_timing_kept_$clock_corner.spef
        spef_without $start_spef $kept [read_list $stage_dir/eco_nets.txt]
        read_spef $kept
        file delete $kept
    }
} elseif {$gate_stage eq "final"} {
    set_propagated_clock [all_clocks]
    extract_parasitics -ext_model_file $rcx_rules
    write_spef $stage_dir/gate_timing_$clock_corner.spef
    read_spef $stage_dir/gate_timing_$clock_corner.spef
} else {
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
}
set log $stage_dir/logs/gate_timing_${gate_stage}_$clock_corner.txt
set handle [open $log w]

# gates and what they clock
# A gate drives an SRAM clock pin or a group of registers through the buffers below it.
proc is_buffer {master} {
    return [expr {[string match BUF* $master] || [string match HB* $master]}]
}

proc sinks_below {net} {
    set registers {}
    set macros {}
    set buffers 0
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock]} {
                lappend macros $inst
            } elseif {[is_buffer [$master getName]]} {
                incr buffers
                lappend queue [[$inst findITerm Y] getNet]
            } elseif {[string match *DF* [$master getName]]} {
                lappend registers $inst
            }
        }
    }
    return [list $registers $macros $buffers]
}

set register_gates {}
set macro_gates {}
set gate_distances {}
set gated {}
set gate_buffers 0
foreach inst [[block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    lassign [sinks_below [[$inst findITerm GCLK] getNet]] registers macros buffers
    if {[llength $macros]} {
        lappend macro_gates $inst
        continue
    }
    lappend register_gates $inst
    incr gate_buffers $buffers
    foreach register $registers { dict set gated [$register getName] [$inst getName] }

    # distance from the gate to the centre of its registers
    if {[llength $registers]} {
        set sum_x 0
        set sum_y 0
        foreach register $registers {
            lassign [[$register findITerm CLK] getAvgXY] found x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        lassign [[$inst findITerm GCLK] getAvgXY] found gate_x gate_y
        lappend gate_distances [microns [expr {abs($gate_x - $sum_x / [llength $registers]) + abs($gate_y - $sum_y / [llength $registers])}]]
    }
}
report_figure register_gates [llength $register_gates]
report_figure macro_gates [llength $macro_gates]
report_figure gated_registers [dict size $gated]
report_figure buffers_below_gates $gate_buffers
set gate_distances [lsort -real $gate_distances]
report_figure gate_to_registers_median_um [format %.1f [lindex $gate_distances [expr {[llength $gate_distances] / 2}]]]
report_figure gate_to_registers_max_um [format %.1f [lindex $gate_distances end]]

# enable timing
# The gate sees the clock ahead of its flops, so its enable has less time than a D path.
proc worst_to {pins delay} {
    if {![llength $pins]} { return [list "none" ""] }
    set paths [find_timing_paths -to $pins -path_delay $delay -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} { return [list "none" ""] }
    set path [lindex $paths 0]
    return [list [format %.1f [get_property $path slack]] [get_full_name [get_property $path endpoint]]]
}

set enable_pins [lmap inst $register_gates { get_pins [$inst getName]/ENA }]
set macro_enable_pins [lmap inst $macro_gates { get_pins [$inst getName]/ENA }]
lassign [worst_to $enable_pins max] slack endpoint
report_figure enable_setup_ps $slack
puts $handle "worst register gate enable, setup: $slack ps at $endpoint"
lassign [worst_to $enable_pins min] slack endpoint
report_figure enable_hold_ps $slack
puts $handle "worst register gate enable, hold: $slack ps at $endpoint"
lassign [worst_to $macro_enable_pins max] slack endpoint
report_figure macro_enable_setup_ps $slack
puts $handle "worst macro gate enable, setup: $slack ps at $endpoint"
report_figure setup_wns_ps [format %.1f [sta::worst_slack -max]]
report_figure hold_wns_ps [format %.1f [sta::worst_slack -min]]

# the floorplan's long paths: cache banks through the rotate into the lanes, engines to and from the
# transpose macros
proc worst_path {delay args} {
    set paths [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack {*}$args]
    if {![llength $paths]} { return "none" }
    return [format %.1f [get_property [lindex $paths 0] slack]]
}
set cache_banks [get_cells u_mc.u_refcache.g_bank*.u_bank.u_macro]
set transposes [get_cells u_transpose.g_bank*.u_bank.u_macro]
report_figure cache_read_setup_ps [worst_path max -from $cache_banks]
report_figure transpose_write_setup_ps [worst_path max -to $transposes]
report_figure transpose_read_setup_ps [worst_path max -from $transposes]
report_figure transpose_write_hold_ps [worst_path min -to $transposes]
if {[llength $enable_pins]} {
    with_output_to_variable text {
        report_checks -to $enable_pins -path_delay max -group_path_count 3 -digits 1
    }
    puts $handle $text
}

# Before the tree the clocks are ideal, so arrivals are reported from the tree on.
if {$gate_stage ne "place_detail"} {
    # arrival at the registers, gated and ungated, and at the gates
    proc summary {values} {
        set count [llength $values]
        if {!$count} { return [list 0 0 0 0] }
        set mean [expr {[tcl::mathop::+ {*}$values] / $count}]
        return [list $count $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
    }

    foreach clock [all_clocks] {
        set name [get_name $clock]
        set free {}
        set behind {}
        foreach pin [all_registers -clock $name -clock_pins] {
            set cell [get_cells -of_objects $pin]
            if {[get_property $cell is_macro]} continue
            if {[string match ICG* [get_property [get_property $cell liberty_cell] name]]} continue
            set arrival [get_property $pin arrival_max_rise]
            if {$arrival eq "" || $arrival eq "INF"} continue
            if {[dict exists $gated [[sta::sta_to_db_inst $cell] getName]]} {
                lappend behind $arrival
            } else {
                lappend free $arrival
            }
        }
        set gate_arrivals {}
        foreach inst $register_gates {
            set pin [get_pins [$inst getName]/CLK]
            if {[lsearch -exact [get_name [get_property $pin clocks]] $name] < 0} continue
            lappend gate_arrivals [get_property $pin arrival_max_rise]
        }
        set all [concat $free $behind]
        lassign [summary $all] count mean least most
        report_figure clock_${name}_insertion_ps [format %.1f $mean]
        report_figure clock_${name}_skew_ps [format %.1f [expr {$most - $least}]]
        foreach {label values} [list ungated $free gated $behind gates $gate_arrivals] {
            lassign [summary $values] count mean least most
            report_figure clock_${name}_${label}_registers $count
            puts $handle [format "%s %s: %d pins, arrival mean %.1f ps, %.1f to %.1f ps" \
                $name $label $count $mean $least $most]
            if {$count} { report_figure clock_${name}_${label}_mean_ps [format %.1f $mean] }
        }
    }

    # registers on port paths about their mean arrival
    # The resets and the scan ports reach every register and are not port paths of a function.
    set data_inputs {}
    foreach port [all_inputs -no_clocks] {
        set name [get_full_name $port]
        if {$name in {rst_n cfg_rst_n} || [string match scan_* $name]} continue
        lappend data_inputs $port
    }
    set data_outputs {}
    foreach port [all_outputs] {
        if {![string match scan_* [get_full_name $port]]} { lappend data_outputs $port }
    }
    set port_registers {}
    foreach pin [get_fanout -from $data_inputs -endpoints_only -only_cells] {
        lappend port_registers [get_full_name $pin]
    }
    foreach pin [get_fanin -to $data_outputs -startpoints_only -only_cells] {
        lappend port_registers [get_full_name $pin]
    }
    foreach clock [all_clocks] {
        set name [get_name $clock]
        set arrivals {}
        foreach cell [lsort -unique $port_registers] {
            set pins [get_pins -quiet $cell/CLK]
            if {![llength $pins]} continue
            if {![string match *DF* [get_property [get_property [get_cells $cell] liberty_cell] name]]} continue
            if {[lsearch -exact [get_name [get_property $pins clocks]] $name] < 0} continue
            set arrival [get_property $pins arrival_max_rise]
            if {$arrival eq "" || $arrival eq "INF"} continue
            lappend arrivals $arrival
        }
        lassign [summary $arrivals] count mean least most
        set spread [expr {$count ? max($most - $mean, $mean - $least) : 0}]
        report_figure clock_${name}_port_registers $count
        report_figure clock_${name}_port_spread_ps [format %.1f $spread]
        puts $handle [format "%s port registers: %d, mean %.1f ps, %.1f to %.1f ps, spread %.1f ps" \
            $name $count $mean $least $most $spread]
    }

    # the latest leaves: the buffers or gates whose registers arrive latest on average, each with
    # its path from the clock port (cell, fanout, arrival at its input), so that a late branch
    # shows which stage makes it late
    proc stage_chain {inst} {
        set stages {}
        while {$inst ne ""} {
            set input ""
            set output ""
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} continue
                if {[$iterm isOutputSignal]} {
                    set output $iterm
                } elseif {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
                    set input $iterm
                }
            }
            if {$input eq "" || $output eq ""} break
            set arrival [get_property [get_pins [$inst getName]/[[$input getMTerm] getName]] arrival_max_rise]
            lassign [$inst getLocation] x y
            lappend stages [format "%s %s, fanout %d, input at %.1f ps, at (%.1f, %.1f)" [$inst getName] \
                [[$inst getMaster] getName] [expr {[llength [[$output getNet] getITerms]] - 1}] $arrival \
                [microns $x] [microns $y]]
            set next ""
            foreach iterm [[$input getNet] getITerms] {
                if {[$iterm isOutputSignal]} { set next [$iterm getInst] }
            }
            set inst $next
        }
        return $stages
    }
    foreach clock [all_clocks] {
        set name [get_name $clock]
        set by_leaf [dict create]
        foreach pin [all_registers -clock $name -clock_pins] {
            set cell [get_cells -of_objects $pin]
            if {[get_property $cell is_macro]} continue
            if {[string match ICG* [get_property [get_property $cell liberty_cell] name]]} continue
            set arrival [get_property $pin arrival_max_rise]
            if {$arrival eq "" || $arrival eq "INF"} continue
            if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} continue
            set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} { set driver [[$iterm getInst] getName] }
            }
            if {$driver eq ""} continue
            dict lappend by_leaf $driver $arrival
        }
        set leaves {}
        dict for {driver arrivals} $by_leaf {
            lappend leaves [list $driver {*}[summary $arrivals]]
        }
        foreach leaf [lrange [lsort -real -decreasing -index 2 $leaves] 0 2] {
            lassign $leaf driver count mean least most
            set inst [[block] findInst $driver]
            puts $handle [format "%s latest leaf %s: %d registers, arrival mean %.1f ps, %.1f to %.1f ps; path from the port:" \
                $name $driver $count $mean $least $most]
            foreach stage [stage_chain $inst] { puts $handle "    $stage" }
        }
    }
}

# leaf table and the fetch buffer's paths
if {$gate_stage ne "place_detail"} {
    source flow/clock_leaves.tcl
    report_clock_leaves $handle $clock_corner
    report_fetch_paths $handle $clock_corner
}

# hold buffers, split by what they end on: a scan flop's SI pin or anything else
proc hold_ends {inst} {
    set ends {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach sink [[$iterm getNet] getITerms] {
            if {![$sink isInputSignal]} continue
            set next [$sink getInst]
            if {[regexp {^hold[0-9]+$} [$next getName]]} {
                lappend ends {*}[hold_ends $next]
            } elseif {[[$sink getMTerm] getName] eq "SI"} {
                lappend ends si
            } else {
                lappend ends other
            }
        }
        if {[llength [[$iterm getNet] getBTerms]]} { lappend ends other }
    }
    return $ends
}
set hold_buffers 0
set hold_scan 0
foreach inst [[block] getInsts] {
    if {![regexp {^hold[0-9]+$} [$inst getName]]} continue
    incr hold_buffers
    if {[lsort -unique [hold_ends $inst]] eq "si"} { incr hold_scan }
}
report_figure hold_buffers $hold_buffers
report_figure hold_buffers_scan $hold_scan
report_figure hold_buffers_functional [expr {$hold_buffers - $hold_scan}]

# scan links: length from each flop to the one before it, and whether both share a leaf net
set link_length 0
set links 0
set shared 0
foreach inst [[block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm SI] getNet]
    set driver ""
    while {$driver eq ""} {
        set source ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set source [$iterm getInst] }
        }
        if {$source eq ""} break
        if {[string match SDFH* [[$source getMaster] getName]]} {
            set driver $source
        } else {
            set input [lindex [lmap iterm [$source getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
            set net [$input getNet]
        }
    }
    if {$driver eq ""} continue
    incr links
    lassign [$inst getLocation] x0 y0
    lassign [$driver getLocation] x1 y1
    incr link_length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {[[$inst findITerm CLK] getNet] eq [[$driver findITerm CLK] getNet]} { incr shared }
}
report_figure scan_links $links
report_figure scan_links_on_one_leaf $shared
report_figure scan_link_length_um [format %.0f [microns $link_length]]
close $handle
