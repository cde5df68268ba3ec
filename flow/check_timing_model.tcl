source flow/load.tcl

# One corner a session, as the views are written. With several loaded, the fast corner reads slow delays.
set view_corner $::env(VIEW_CORNER)
set corners [list $view_corner [string toupper $view_corner]]
set constraints $::env(VIEW_SDC)

set ::clock_tree_built 1
open_stage final
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_DIR)/${design}_$view_corner.spef

set out [open $::env(VIEW_FIGURES) w]
puts $out "corner $view_corner"

proc ps {seconds} {
    return [format %.3f [expr {$seconds * 1e12}]]
}

# ports and clocks
set clock_ports {}
foreach clock [all_clocks] {
    set source [get_full_name [get_property $clock sources]]
    dict set clock_ports $source [get_name $clock]
    puts $out "clock [get_name $clock] $source"
}
set inputs {}
set outputs {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    puts $out "port $name $direction"
    if {$direction eq "input" && ![dict exists $clock_ports $name]} { lappend inputs $port }
    if {$direction eq "output"} { lappend outputs $port }
}

# clock pins
# The insertion delay is taken from the arrivals at every register clock pin, less the edge at the port.
foreach {source clock} $clock_ports {
    set port [get_ports $source]
    puts $out "slew $source [get_property $port slew_max_rise] [get_property $port slew_max_fall]"
    puts $out "clock_pin $source [format %.4f [get_property [get_property $port net] capacitance]]"
    set sinks [all_registers -clock [get_clocks $clock] -clock_pins]
    foreach edge {rise fall} {
        set edge_time [get_property $port arrival_max_$edge]
        set late [lmap pin $sinks {get_property $pin arrival_max_$edge}]
        set early [lmap pin $sinks {get_property $pin arrival_min_$edge}]
        puts $out [format "insertion %s %s max %.3f %d" $clock $edge [expr {[tcl::mathfunc::max {*}$late] - $edge_time}] [llength $sinks]]
        puts $out [format "insertion %s %s min %.3f %d" $clock $edge [expr {[tcl::mathfunc::min {*}$early] - $edge_time}] [llength $sinks]]
    }
}

# inputs
# Setup is the data delay less the early capture clock plus the library setup, and hold the late
# capture clock plus the library hold less the data delay. The capture clock is read at the endpoint's
# clock pin, also where a path delay exception leaves it out, since a Liberty check always counts it.
foreach port $inputs {
    set name [get_full_name $port]
    puts $out "slew $name [get_property $port slew_max_rise] [get_property $port slew_max_fall]"
    foreach edge {rise fall} {
        foreach {analysis check clock_arrival} {max setup arrival_min_rise min hold arrival_max_rise} {
            set worst {}
            foreach end [find_timing_paths -${edge}_from $port -path_delay $analysis -group_path_count 100000 -endpoint_path_count 1] {
                if {[get_property [$end endpoint] is_port]} {
                    puts $out "through $name [get_full_name [$end endpoint]] $analysis"
                    continue
                }
                set clock_pin [get_property $end endpoint_clock_pin]
                if {$clock_pin eq ""} continue
                set clock [get_name [get_property $end endpoint_clock]]
                set start [get_property [lindex [get_property $end points] 0] arrival]
                set delay [expr {[ps [$end data_arrival_time]] - $start}]
                set capture [get_property $clock_pin $clock_arrival]
                set margin [ps [$end margin]]
                if {$check eq "setup"} {
                    set value [expr {$delay - $capture + $margin}]
                } else {
                    set value [expr {$capture + $margin - $delay}]
                }
                if {![dict exists $worst $clock] || $value > [lindex [dict get $worst $clock] 0]} {
                    dict set worst $clock [list $value [get_full_name [$end endpoint]]]
                }
            }
            dict for {clock found} $worst {
                lassign $found value endpoint
                puts $out [format "%s %s %s %s %.3f %s" $check $name $clock $edge $value $endpoint]
            }
        }
    }
}

# outputs
# Clock to output is taken from the port's own arrival, because paths are ordered by slack and, with
# reconvergence credit, the worst path to a port need not be the latest or earliest one.
foreach port $outputs {
    set name [get_full_name $port]
    with_output_to_variable text { report_net -digits 4 [get_full_name [get_property $port net]] }
    if {![regexp {Total capacitance: ([0-9.]+)} $text -> total]
        || ![regexp -line "^ [regsub -all {[][]} $name {\\&}] output port pin (\[0-9.\]+)" $text -> external]} {
        error "check_timing_model: no load on $name in the net report"
    }
    puts $out [format "load %s %.4f %.4f" $name $external [expr {$total - $external}]]
    set domains [get_property $port clock_domains]
    if {[llength $domains] > 1} {
        error "check_timing_model: $name is launched by [llength $domains] clocks"
    }
    foreach clock $domains {
        set edge_time [get_property [get_property $clock sources] arrival_max_rise]
        foreach edge {rise fall} {
            foreach analysis {max min} {
                set value [expr {[get_property $port arrival_${analysis}_$edge] - $edge_time}]
                puts $out [format "output %s %s %s %s %.3f" $name [get_name $clock] $edge $analysis $value]
            }
        }
    }
}

puts $out "end"
close $out
