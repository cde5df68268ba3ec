set platform $::env(FLOW_HOME)/platforms/asap7
set here [file dirname [file normalize [info script]]]
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
foreach group {SIMPLE_RVT_SS_nldm_211120.lib.gz AO_RVT_SS_nldm_211120.lib.gz OA_RVT_SS_nldm_211120.lib.gz
        INVBUF_RVT_SS_nldm_220122.lib.gz SEQ_RVT_SS_nldm_220123.lib} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$group
}
read_verilog $here/joint.v
link_design joint
read_sdc $here/joint.sdc

# first row of a check table, at clock slew 0
proc model_row {file port check key} {
    set handle [open $file]
    set lines [split [read $handle] "\n"]
    close $handle
    set templates {}
    set inside 0
    set wanted 0
    foreach line $lines {
        regexp {lu_table_template\((\w+)\)} $line -> template
        if {[regexp {index_2\("([^"]*)"} $line -> slews]} { dict set templates $template [split $slews ,] }
        if {[regexp {pin\("(\w+)"\)} $line -> name]} { set inside [expr {$name eq $port}] }
        if {!$inside} continue
        if {[regexp {timing_type : (\w+)} $line -> type]} { set wanted [expr {$type eq "${check}_rising"}] }
        if {$wanted && [regexp "$key\\((\\w+)\\)" $line -> found]} continue
        if {$wanted && [info exists found] && [regexp {values\("([^"]*)"} $line -> row]} {
            return [list [dict get $templates $found] [split $row ,]]
        }
    }
    error "no $check $key table for $port"
}

# input arrival at zero slack, against the clock edge at cfg_clk
proc timer_value {port check edge} {
    if {$check eq "setup"} {
        set end [lindex [find_timing_paths -${edge}_from [get_ports $port] -path_delay max] 0]
        set capture [get_property [get_property $end endpoint_clock_pin] arrival_min_rise]
    } else {
        set end [lindex [find_timing_paths -${edge}_from [get_ports $port] -path_delay min] 0]
        set capture [get_property [get_property $end endpoint_clock_pin] arrival_max_rise]
    }
    set start [get_property [lindex [get_property $end points] 0] arrival]
    set delay [expr {[$end data_arrival_time] * 1e12 - $start}]
    set margin [expr {[$end margin] * 1e12}]
    if {$check eq "setup"} {
        return [expr {$delay - $capture + $margin}]
    }
    return [expr {$capture + $margin - $delay}]
}

proc compare {file label ports} {
    foreach port $ports {
        foreach check {setup hold} {
            foreach {edge key} {rise rise_constraint fall fall_constraint} {
                lassign [model_row $file $port $check $key] slews values
                foreach slew $slews value $values {
                    set_input_transition $slew [get_ports $port]
                    set timer [timer_value $port $check $edge]
                    puts [format "%-8s %s %-5s %s slew %7.2f model %8.2f timer %8.3f difference %+.3f" \
                        $label $port $check $edge $slew $value $timer [expr {$value - $timer}]]
                }
                set_input_transition 0 [get_ports $port]
            }
        }
    }
}

set ports {address2 address3}

write_timing_model -library_name joint_ss joint_ss.lib
compare joint_ss.lib joint $ports

# the same model with each input of a gate timed on its own
set_joint_inputs 0
write_timing_model -library_name joint_ss joint_ss_separate.lib
compare joint_ss_separate.lib separate $ports
