source flow/load.tcl

set stage place_detail
if {[info exists ::env(IR_STAGE)]} { set stage $::env(IR_STAGE) }
read_db $stage_dir/$stage.odb
foreach lib [read_list $kit_dir/lib_TT.list] {
    read_liberty $lib
}
read_constraints

# layer resistances
# The LEF gives none, so each layer takes the platform's wire values times its width, in ohms a
# square, and each cut its ohms. M8 and M9, which the platform leaves out, are taken as M7.
set tech [[ord::get_db] getTech]
foreach {layer ohms} $ir_resistance {
    [$tech findLayer $layer] setResistance $ohms
}

# power
# The activity is a flat guess until the workload's simulation gives it. The macros draw the
# figures that the specification sets for IR analysis.
set_power_activity -global -activity $ir_activity
set handle [open signoff/$design.limits.toml]
set limits [read $handle]
close $handle
foreach inst [[block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp "$master = (\[0-9.\]+)" $limits -> milliwatts]} {
        set_pdnsim_inst_power -inst [$inst getName] -power [expr {$milliwatts / 1000.0}]
    }
}
report_power > $stage_dir/logs/ir_power.txt

# feed points from the sign-off configuration
set handle [open signoff/$design.toml]
set config [read $handle]
close $handle
foreach net {VDD VSS} {
    regexp -line "^sources\\.$net = (.*)\$" $config -> listed
    set volts [expr {$net eq "VDD" ? $ir_supply : 0.0}]
    set_pdnsim_net_voltage -net $net -voltage $volts
    set file $stage_dir/logs/ir_$net.vsrc
    set handle [open $file w]
    foreach {whole at_x at_y} [regexp -all -inline {"M9", ([0-9.]+), ([0-9.]+)} $listed] {
        puts $handle "$at_x, $at_y, $ir_source_size, $volts"
    }
    close $handle
    set voltages $stage_dir/logs/ir_$net.csv
    analyze_power_grid -net $net -vsrc $file -voltage_file $voltages

    # Before the clock tree a clock gate drives all its flops alone, which makes a hot spot that
    # the tree's buffers will share out, so the 99th percentile is given beside the worst.
    set handle [open $voltages]
    gets $handle
    set drops {}
    while {[gets $handle line] >= 0} {
        lappend drops [expr {abs([lindex [split $line ,] end] - $volts)}]
    }
    close $handle
    set drops [lsort -real $drops]
    set worst [lindex $drops end]
    set typical [lindex $drops [expr {int(0.99 * [llength $drops])}]]
    report_figure ir_drop_${net}_pct [format "%.2f (99%% of pins under %.2f, target %.1f)" \
        [expr {100.0 * $worst / $ir_supply}] [expr {100.0 * $typical / $ir_supply}] $ir_target_pct]
}
