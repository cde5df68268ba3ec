source flow/load.tcl

# Setup of the guarded ports across the model's table, one corner a session. The values are taken
# as check_timing_model.tcl takes them, at each clock and data slew of the written model's table.
set view_corner $::env(VIEW_CORNER)
set corners [list $view_corner [string toupper $view_corner]]
set constraints $::env(VIEW_SDC)
set clock_slews $::env(GUARD_CLOCK_SLEWS)
set data_slews $::env(GUARD_DATA_SLEWS)

set ::clock_tree_built 1
open_stage final
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_DIR)/${design}_$view_corner.spef
set clock_port [get_ports $::env(GUARD_CLOCK_PORT)]

proc worst_setup {port edge} {
    set worst {}
    foreach end [find_timing_paths -${edge}_from $port -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
        if {[get_property [$end endpoint] is_port]} continue
        set clock_pin [get_property $end endpoint_clock_pin]
        if {$clock_pin eq ""} continue
        set start [get_property [lindex [get_property $end points] 0] arrival]
        set delay [expr {[$end data_arrival_time] * 1e12 - $start}]
        set capture [get_property $clock_pin arrival_min_rise]
        set value [expr {$delay - $capture + [$end margin] * 1e12}]
        if {$worst eq "" || $value > $worst} { set worst $value }
    }
    return $worst
}

set out [open $::env(GUARD_FIGURES) w]
puts $out "corner $view_corner"
foreach name $::env(GUARD_PORTS) {
    set port [get_ports $name]
    foreach clock_slew $clock_slews {
        set_input_transition $clock_slew $clock_port
        foreach data_slew $data_slews {
            set_input_transition $data_slew $port
            foreach edge {rise fall} {
                puts $out [format "setup %s %s %s %s %.3f" $name $edge $clock_slew $data_slew [worst_setup $port $edge]]
            }
        }
    }
    set_input_transition 0 $port
    set_input_transition 0 $clock_port
}
puts $out "end"
close $out
