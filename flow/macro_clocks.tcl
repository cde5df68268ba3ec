source flow/load.tcl

# One corner is loaded in each session, as for the timing models.
set clock_corner $::env(CLOCK_CORNER)
set corners [list $clock_corner [string toupper $clock_corner]]

set clock_stage final
if {[info exists ::env(CLOCK_STAGE)]} { set clock_stage $::env(CLOCK_STAGE) }

set ::clock_tree_built 1
open_stage $clock_stage
set_propagated_clock [all_clocks]
if {$clock_stage eq "final"} {
    extract_parasitics -ext_model_file $rcx_rules
    write_spef $stage_dir/macro_clocks_$clock_corner.spef
    read_spef $stage_dir/macro_clocks_$clock_corner.spef
    file delete $stage_dir/macro_clocks_$clock_corner.spef
} else {
    estimate_parasitics -placement
}

# flops around each macro clock pin
# Each pin is compared with the flops within the radius of its location, the register leaves
# that it is meant to arrive with.
set radius [dbu 30]
set macro_clock clk
set flops {}
foreach inst [[block] getInsts] {
    set master [[$inst getMaster] getName]
    set clock_pin [$inst findITerm CLK]
    if {![string match *DF* $master] || $clock_pin eq "NULL"} continue
    set clocks [get_property [get_pins [$inst getName]/CLK] clocks]
    if {[llength $clocks] != 1 || [get_name [lindex $clocks 0]] ne $macro_clock} continue
    lassign [$clock_pin getAvgXY] found x y
    lappend flops [list [$inst getName] $x $y]
}

# A macro's clock must come from its port through tree buffers alone, never from behind a gate.
proc buffers_to_port {net} {
    set buffers 0
    while {![llength [$net getBTerms]]} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            error "macro clocks: [$net getName] is not reached from a clock port through buffers alone"
        }
        incr buffers
        set net [[$driver findITerm A] getNet]
    }
    return $buffers
}

proc rise_arrival {pin kind} {
    return [expr {[get_property [get_pins $pin] arrival_${kind}_rise] * 1.0}]
}

set report $stage_dir/logs/macro_clocks_${clock_stage}_$clock_corner.txt
set handle [open $report w]
puts $handle [format "%-44s %-5s %-40s %-40s %-24s %7s %8s %8s %8s %8s %6s" macro pin driver "driver input net" \
    "tree net" buffers pin_ps flops_ps min_ps max_ps flops]
set worst 0.0
foreach inst [[block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal]} continue
        if {![regexp {clk$} [[$iterm getMTerm] getName]]} continue
        set gate ""
        foreach driver [$net getITerms] {
            if {[$driver isOutputSignal]} { set gate [$driver getInst] }
        }
        if {$gate eq ""} {
            error "macro clocks: [$inst getName]/[[$iterm getMTerm] getName] has no driving cell"
        }
        set gate_input [expr {[string match ICG* [[$gate getMaster] getName]] ? "CLK" : "A"}]
        set input_net [[$gate findITerm $gate_input] getNet]
        set tree_net $input_net
        if {[string match clknet_macro_* [$input_net getName]]} {
            foreach driver [$input_net getITerms] {
                if {[$driver isOutputSignal]} { set tree_net [[[$driver getInst] findITerm A] getNet] }
            }
        }
        set pin_name [$inst getName]/[[$iterm getMTerm] getName]
        set pin_arrival [rise_arrival $pin_name max]
        lassign [$iterm getAvgXY] found pin_x pin_y
        set arrivals {}
        foreach flop $flops {
            lassign $flop name x y
            if {abs($x - $pin_x) + abs($y - $pin_y) > $radius} continue
            lappend arrivals [rise_arrival $name/CLK max]
        }
        if {![llength $arrivals]} {
            error "macro clocks: no flop within [microns $radius] um of $pin_name"
        }
        set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        set offset [expr {$pin_arrival - $mean}]
        if {abs($offset) > abs($worst)} { set worst $offset }
        puts $handle [format "%-44s %-5s %-40s %-40s %-24s %7d %8.1f %8.1f %8.1f %8.1f %6d" [$inst getName] \
            [[$iterm getMTerm] getName] [$gate getName] [$input_net getName] [$tree_net getName] \
            [buffers_to_port $tree_net] $pin_arrival $mean [tcl::mathfunc::min {*}$arrivals] \
            [tcl::mathfunc::max {*}$arrivals] [llength $arrivals]]
    }
}
close $handle
report_figure macro_pin_offset_worst_ps [format %.1f $worst]

# hold buffers
set hold_buffers 0
foreach inst [[block] getInsts] {
    if {[regexp {^hold[0-9]+$} [$inst getName]]} { incr hold_buffers }
}
report_figure hold_buffers $hold_buffers

# slack of the paths that the macros launch and capture
proc worst_slack {kind args} {
    set paths [find_timing_paths -path_delay $kind {*}$args]
    if {![llength $paths]} { error "macro clocks: no path $args" }
    return [format %.1f [get_property [lindex $paths 0] slack]]
}
set cache_banks [get_cells u_mc.u_refcache.g_bank*.u_bank.u_macro]
set macros {}
foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros [get_cells [$inst getName]] }
}
report_figure cache_read_setup_ps [worst_slack max -from $cache_banks]
report_figure macro_launch_setup_ps [worst_slack max -from $macros]
report_figure macro_capture_setup_ps [worst_slack max -to $macros]
report_figure macro_capture_hold_ps [worst_slack min -to $macros]
