source flow/settings.tcl

# Stages read and write the flow's build folder; a stage that works on another layout (an ECO, or
# the views and checks of one) names its folder in STAGE_DIR.
set stage_dir build/$design
if {[info exists ::env(STAGE_DIR)] && $::env(STAGE_DIR) ne ""} { set stage_dir $::env(STAGE_DIR) }

proc read_list {path} {
    set handle [open $path]
    set lines [lsearch -all -inline -not [split [read $handle] "\n"] {}]
    close $handle
    return $lines
}

proc read_libraries {} {
    define_corners {*}[dict keys $::corners]
    dict for {corner name} $::corners {
        foreach lib [read_list $::kit_dir/lib_$name.list] {
            read_liberty -corner $corner $lib
        }
    }
}

# A name in the constraints that matches nothing, or a command that does nothing, stops the stage.
# Once the tree is built the port delays time the design while the file is read, so the fast
# library's note on its XNOR and XOR arcs (STA-1122) can come up here, and is let through.
proc read_constraints {} {
    with_output_to_variable text { read_sdc $::constraints }
    puts -nonewline $text
    if {[regexp {\[WARNING STA-(?!1122\])[0-9]+\][^\n]*} $text warning]} {
        error "constraints: $warning"
    }
    source $::rc_script
    set_dont_use $::dont_use
}

# An unconstrained endpoint, an unclocked register, a loop or a register on two clocks stops the stage.
proc check_constraints {stage} {
    set report $::stage_dir/logs/${stage}_check_setup.txt
    check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks > $report
    set handle [open $report]
    set found [regexp -all -inline -line {^Warning: .*$} [read $handle]]
    close $handle
    if {[llength $found]} {
        error "constraints: [join $found { }] (see $report)"
    }
}

proc run_hook {name} {
    if {[info exists ::env(FLOW_HOOKS)] && [file exists $::env(FLOW_HOOKS)/$name.tcl]} {
        source $::env(FLOW_HOOKS)/$name.tcl
    }
}

proc open_stage {previous} {
    read_db $::stage_dir/$previous.odb
    read_libraries
    read_constraints
}

proc save_stage {stage} {
    write_db $::stage_dir/$stage.odb
    write_def $::stage_dir/$stage.def
}

proc block {} {
    return [ord::get_db_block]
}

proc microns {dbu} {
    return [expr {double($dbu) / [[block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
    return [expr {round($microns * [[block] getDbUnitsPerMicron])}]
}

proc report_figure {name value} {
    puts [format "figure %-28s %s" $name $value]
}

# cells, area and utilization as sign-off counts them, with the timing at the slow corner
proc report_placement {} {
    set cells 0
    set area 0.0
    set fixed 0.0
    set flavours {R 0 L 0 SL 0}
    foreach inst [[block] getInsts] {
        set master [$inst getMaster]
        set size [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
        if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP" || [$master isEndCap]} {
            set fixed [expr {$fixed + $size}]
            continue
        }
        if {[$master isFiller]} continue
        incr cells
        set area [expr {$area + $size}]
        if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} { dict incr flavours $flavour }
    }
    set core [[block] getCoreArea]
    set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
    estimate_parasitics -placement
    report_figure placed_cells $cells
    report_figure cell_area_um2 [format %.1f $area]
    report_figure utilization_pct [format %.1f [expr {100.0 * ($area + $fixed) / $core_area}]]
    report_figure slvt_pct [format %.1f [expr {100.0 * [dict get $flavours SL] / max($cells, 1)}]]
    report_figure setup_wns_ps [format %.1f [sta::worst_slack -max]]
    report_figure setup_tns_ps [format %.1f [sta::total_negative_slack -max]]
}

# setup and hold at each corner, on whatever parasitics the stage holds
proc report_timing_figures {} {
    report_figure setup_wns_ps [format %.1f [sta::worst_slack -max]]
    report_figure setup_tns_ps [format %.1f [sta::total_negative_slack -max]]
    foreach corner [dict keys $::corners] {
        report_figure setup_wns_${corner}_ps [format %.1f [sta::worst_slack -max -scene $corner]]
        report_figure hold_wns_${corner}_ps [format %.1f [sta::worst_slack -min -scene $corner]]
    }
}
