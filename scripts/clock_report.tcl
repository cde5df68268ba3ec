# insertion delay and skew of each clock at its registers, macros and clock gates left out
set clock_log $stage_dir/logs/${clock_stage}_clock.txt
set handle [open $clock_log w]
foreach clock [all_clocks] {
    set name [get_name $clock]
    set late {}
    set early {}
    foreach pin [all_registers -clock $name -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_macro]} continue
        if {[string match ICG* [get_property [get_property $cell liberty_cell] name]]} continue
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || $arrival eq "INF"} continue
        lappend late $arrival
        lappend early [get_property $pin arrival_min_rise]
    }
    if {![llength $late]} {
        puts $handle "$name: no register reached"
        report_figure clock_${name}_registers 0
        continue
    }
    set count [llength $late]
    set mean [expr {[tcl::mathop::+ {*}$late] / $count}]
    set skew [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$late]}]
    report_figure clock_${name}_registers $count
    report_figure clock_${name}_insertion_ps [format %.1f $mean]
    report_figure clock_${name}_latest_ps [format %.1f [tcl::mathfunc::max {*}$late]]
    report_figure clock_${name}_earliest_ps [format %.1f [tcl::mathfunc::min {*}$early]]
    report_figure clock_${name}_skew_ps [format %.1f $skew]
    puts $handle [format "%s registers %d insertion %.1f ps skew %.1f ps" $name $count $mean $skew]
}
with_output_to_variable text { report_clock_latency -digits 1 }
puts $handle $text
foreach scene [sta::scenes] {
    puts $handle "scene [$scene name]"
    with_output_to_variable text { report_clock_skew -setup -scenes [$scene name] -digits 1 }
    puts $handle $text
    with_output_to_variable text { report_clock_skew -hold -scenes [$scene name] -digits 1 }
    puts $handle $text
}
close $handle
