set platform $::env(FLOW_HOME)/platforms/asap7
set here [file dirname [file normalize [info script]]]
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach group {SIMPLE_RVT_SS_nldm_211120.lib.gz INVBUF_LVT_SS_nldm_220122.lib.gz INVBUF_SLVT_SS_nldm_220122.lib.gz
        SIMPLE_LVT_SS_nldm_211120.lib.gz AO_LVT_SS_nldm_211120.lib.gz SEQ_SLVT_SS_nldm_220123.lib} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$group
}
read_verilog $here/tiny.v
link_design tiny
read_sdc $here/tiny.sdc
write_timing_model -library_name tiny_ss tiny_ss.lib

# first row of a table: early in the group with sdf_cond, late in the other
proc model_row {file pin arc analysis} {
    set handle [open $file]
    set lines [split [read $handle] "\n"]
    close $handle
    set inside 0
    set early 0
    set templates {}
    foreach line $lines {
        regexp {lu_table_template\((\w+)\)} $line -> template
        if {[regexp {index_2\("([^"]*)"} $line -> loads]} { dict set templates $template [split $loads ,] }
        if {[regexp {pin\("(\w+)"\)} $line -> name]} { set inside [expr {$name eq $pin}] }
        if {!$inside} continue
        regexp {^\s*capacitance : ([0-9.]+)} $line -> capacitance
        if {[string match *timing()* $line]} { set early 0 }
        if {[string match *sdf_cond* $line]} { set early 1 }
        if {$early == ($analysis eq "min") && [regexp "$arc\\((\\w+)\\)" $line -> template]} { set found $template; continue }
        if {[info exists found] && [regexp {values\("([^"]*)"} $line -> row]} {
            return [list $capacitance [dict get $templates $found] [split $row ,]]
        }
    }
}

set port [get_ports q]
foreach analysis {max min} {
    foreach {arc edge} {cell_rise rise cell_fall fall} {
        lassign [model_row tiny_ss.lib q $arc $analysis] capacitance loads values
        foreach load $loads value $values {
            set_load [expr {max($load - $capacitance, 0)}] $port
            set clock [get_property [get_ports clk] arrival_${analysis}_rise]
            set arrival [expr {[get_property $port arrival_${analysis}_$edge] - $clock}]
            puts [format "q %s %s load %7.4f model %8.2f timer %8.3f difference %+.3f" $edge $analysis $load $value $arrival [expr {$value - $arrival}]]
        }
    }
}
