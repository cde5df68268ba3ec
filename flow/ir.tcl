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

# instance power
# Each instance draws what the sign-off run's power table gives it at the workload, and each macro
# also the locked limits' figure. Cells that the table does not name, after a layout change, take
# the mean of their master in the table, and a flat activity serves when there is no table.
set table_file $ir_power_table
if {[info exists ::env(IR_POWER)]} { set table_file $::env(IR_POWER) }
set handle [open signoff/$design.limits.toml]
set limits [read $handle]
close $handle
if {[file exists $table_file]} {
    set handle [open $table_file]
    gets $handle
    set watts [dict create]
    set master_sum [dict create]
    set master_count [dict create]
    while {[gets $handle line] >= 0} {
        lassign [split $line \t] name master - - - total
        dict set watts $name $total
        dict incr master_count $master
        if {[dict exists $master_sum $master]} {
            dict set master_sum $master [expr {[dict get $master_sum $master] + $total}]
        } else {
            dict set master_sum $master $total
        }
    }
    close $handle
    set named 0
    set averaged 0
    set unknown 0
    set total_power 0.0
    foreach inst [[block] getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        set master [[$inst getMaster] getName]
        if {[dict exists $watts $name]} {
            set power [dict get $watts $name]
            incr named
        } elseif {[dict exists $master_count $master]} {
            set power [expr {[dict get $master_sum $master] / [dict get $master_count $master]}]
            incr averaged
        } else {
            incr unknown
            continue
        }
        if {[regexp "$master = (\[0-9.\]+)" $limits -> milliwatts]} {
            set power [expr {$power + $milliwatts / 1000.0}]
        }
        set total_power [expr {$total_power + $power}]
        set_pdnsim_inst_power -inst [$inst getName] -power $power
    }
    report_figure ir_power_mw [format "%.1f (%d instances from %s, %d at their master's mean, %d with none)" \
        [expr {1000.0 * $total_power}] $named $table_file $averaged $unknown]
} else {
    set_power_activity -global -activity $ir_activity
    foreach inst [[block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[regexp "$master = (\[0-9.\]+)" $limits -> milliwatts]} {
            set_pdnsim_inst_power -inst [$inst getName] -power [expr {$milliwatts / 1000.0}]
        }
    }
    report_figure ir_power_mw "no power table $table_file, flat activity $ir_activity"
}

# feed points from the sign-off configuration
# The analysis feeds a net over its block pins. The M9 pins become plain straps, and each feed
# point becomes a pin box, a square as wide as the strap, as the sign-off check takes them.
set handle [open signoff/$design.toml]
set config [read $handle]
close $handle
set m9 [$tech findLayer M9]
set half [expr {[dbu $ir_source_size] / 2}]
foreach net_name {VDD VSS} {
    set net [[block] findNet $net_name]
    set strap [odb::dbSWire_create $net ROUTED]
    foreach port [$net getBTerms] {
        foreach pin [$port getBPins] {
            foreach box [$pin getBoxes] {
                odb::dbSBox_create $strap [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
            }
            odb::dbBPin_destroy $pin
        }
    }
    set port [lindex [$net getBTerms] 0]
    set pin [odb::dbBPin_create $port]
    regexp -line "^sources\\.$net_name = (.*)\$" $config -> listed
    set count 0
    foreach {whole at_x at_y} [regexp -all -inline {"M9", ([0-9.]+), ([0-9.]+)} $listed] {
        set x [dbu $at_x]
        set y [dbu $at_y]
        odb::dbBox_create $pin $m9 [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]
        incr count
    }
    $pin setPlacementStatus FIRM
    if {$count == 0} {
        error "ir: no feed point for $net_name in signoff/$design.toml"
    }

    set volts [expr {$net_name eq "VDD" ? $ir_supply : 0.0}]
    set_pdnsim_net_voltage -net $net_name -voltage $volts
    set voltages $stage_dir/logs/ir_$net_name.csv
    analyze_power_grid -net $net_name -voltage_file $voltages -enable_em -em_outfile $stage_dir/logs/ir_$net_name.current.csv
    write_pg_spice -net $net_name $stage_dir/logs/ir_$net_name.sp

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
    report_figure ir_drop_${net_name}_pct [format "%.2f (%.1f mV, 99%% of nodes under %.2f, target %.1f, %d feed points)" \
        [expr {100.0 * $worst / $ir_supply}] [expr {1000.0 * $worst}] [expr {100.0 * $typical / $ir_supply}] \
        $ir_target_pct $count]
}
