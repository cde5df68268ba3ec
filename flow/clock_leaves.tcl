# Clock leaves and the fetch buffer's paths, on a timed layout with one corner loaded.
# Sourced by flow/gate_timing.tcl and by the clock-tree ECO, after parasitics are read.
#
# A leaf is the buffer or gate that drives a register's clock pin. Its arrival is the mean arrival
# at the clock pins of its registers, each taken halfway between the early and the late rising
# arrival as the sign-off's clock figures take it; the domain's mean is that of every register of
# the clock, SRAM pins and clock gates aside.

# registers of the fetch buffer's port-fed groups, whose leaves the ECO aims at the mean
set fetch_groups {u_mc.u_fetch.buffer_data u_mc.u_fetch.low_half}

proc leaf_mean {values} {
    set count [llength $values]
    if {!$count} { return [list 0 0 0 0] }
    set mean [expr {[tcl::mathop::+ {*}$values] / $count}]
    return [list $count $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

proc fetch_group_of {name} {
    foreach group $::fetch_groups {
        if {[string first "$group\[" $name] == 0} { return [lindex [split $group .] end] }
    }
    return ""
}

# registers of a clock: a dict of leaf instance -> list of {register arrival}
proc clock_leaves {clock} {
    set by_leaf [dict create]
    foreach pin [all_registers -clock $clock -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_macro]} continue
        if {[string match ICG* [get_property [get_property $cell liberty_cell] name]]} continue
        if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} continue
        set late [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        if {$late in {"" INF} || $early in {"" INF}} continue
        set arrival [expr {($late + $early) / 2.0}]
        set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [[$iterm getInst] getName] }
        }
        if {$driver eq ""} continue
        dict lappend by_leaf $driver [list [get_full_name $cell] $arrival]
    }
    return $by_leaf
}

# total load on a leaf's output net, in fF, as the analysis sees it
proc leaf_load_ff {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            with_output_to_variable text { report_net -digits 2 [[$iterm getNet] getName] }
            if {[regexp {Total capacitance: *([0-9.]+)(?:-([0-9.]+))?} $text -> low high]} {
                return [expr {$high ne "" ? $high : $low}]
            }
        }
    }
    return "-"
}

# One line a leaf: name, cell, registers (those of the fetch groups), load, mean arrival, spread,
# and its offset from the domain's mean. Returns {domain_mean rows}, rows as dicts.
proc leaf_rows {clock} {
    set by_leaf [clock_leaves $clock]
    set all {}
    dict for {leaf registers} $by_leaf {
        foreach register $registers { lappend all [lindex $register 1] }
    }
    set domain_mean [lindex [leaf_mean $all] 1]
    set rows {}
    dict for {leaf registers} $by_leaf {
        set arrivals [lmap register $registers { lindex $register 1 }]
        lassign [leaf_mean $arrivals] count mean least most
        set fetch 0
        foreach register $registers {
            if {[fetch_group_of [lindex $register 0]] ne ""} { incr fetch }
        }
        set inst [[block] findInst $leaf]
        lappend rows [dict create leaf $leaf cell [[$inst getMaster] getName] registers $count fetch $fetch \
            mean $mean least $least most $most offset [expr {$mean - $domain_mean}]]
    }
    return [list $domain_mean $rows]
}

proc leaf_line {row} {
    set name [dict get $row leaf]
    return [format "%-28s %-22s %4d %4d %7s %7.1f %7.1f %7.1f %+7.1f" $name [dict get $row cell] \
        [dict get $row registers] [dict get $row fetch] [leaf_load_ff [[block] findInst $name]] \
        [dict get $row mean] [dict get $row least] [dict get $row most] [dict get $row offset]]
}

# The leaf table: every leaf of clk with registers of the fetch groups, then the three latest and
# earliest leaves of each clock. Figures: the fetch leaves' offsets and each clock's leaf range.
proc report_clock_leaves {handle corner} {
    set header [format "%-28s %-22s %4s %4s %7s %7s %7s %7s %7s" leaf cell regs grp load_fF mean_ps min_ps max_ps from_mean]
    foreach clock [all_clocks] {
        set name [get_name $clock]
        lassign [leaf_rows $name] domain_mean rows
        puts $handle [format "%s %s: %d leaves, register mean %.1f ps" $name $corner [llength $rows] $domain_mean]
        report_figure clock_${name}_register_mean_ps [format %.1f $domain_mean]
        if {$name eq "clk"} {
            set fetch_rows [lsort -real -decreasing -index 15 [lmap row $rows { expr {[dict get $row fetch] ? $row : [continue]} }]]
            puts $handle "  leaves of the fetch buffer's groups ([join $::fetch_groups {, }]):"
            puts $handle "  $header"
            set offsets {}
            set fetch_registers 0
            foreach row $fetch_rows {
                puts $handle "  [leaf_line $row]"
                lappend offsets [dict get $row offset]
                incr fetch_registers [dict get $row fetch]
            }
            report_figure fetch_leaves [llength $fetch_rows]
            report_figure fetch_leaf_registers $fetch_registers
            if {[llength $offsets]} {
                report_figure fetch_leaf_latest_ps [format %+.1f [tcl::mathfunc::max {*}$offsets]]
                report_figure fetch_leaf_earliest_ps [format %+.1f [tcl::mathfunc::min {*}$offsets]]
            }
        }
        set sorted [lsort -real -decreasing -index 15 $rows]
        puts $handle "  three latest and three earliest leaves, and any other more than 15 ps from the mean:"
        puts $handle "  $header"
        set index 0
        foreach row $sorted {
            if {$index < 3 || $index >= [llength $sorted] - 3 || abs([dict get $row offset]) > 15.0} {
                puts $handle "  [leaf_line $row]"
            }
            incr index
        }
        set offsets [lmap row $rows { dict get $row offset }]
        report_figure clock_${name}_leaf_latest_ps [format %+.1f [tcl::mathfunc::max {*}$offsets]]
        report_figure clock_${name}_leaf_earliest_ps [format %+.1f [tcl::mathfunc::min {*}$offsets]]
        set far 0
        foreach offset $offsets { if {abs($offset) > 15.0} { incr far } }
        report_figure clock_${name}_leaves_past_15ps $far
    }
}

# Paths into and out of the fetch groups' registers, setup and hold, with start and end.
proc fetch_registers {} {
    set cells {}
    foreach group $::fetch_groups { lappend cells {*}[get_cells -quiet $group\[*] }
    return $cells
}

proc path_line {delay args} {
    set paths [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack {*}$args]
    if {![llength $paths]} { return [list none "" ""] }
    set path [lindex $paths 0]
    return [list [format %.1f [expr {[get_property $path slack] * 1.0}]] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

proc report_fetch_paths {handle corner} {
    set registers [fetch_registers]
    set banks [get_cells u_mc.u_refcache.g_bank*.u_bank.u_macro]
    set cases [list \
        rdata_in [list -from [get_ports m_axi_rdata*] -to $registers] \
        rlast_in [list -from [get_ports m_axi_rlast] -to $registers] \
        any_in [list -to $registers] \
        to_banks [list -from $registers -to $banks] \
        any_out [list -from $registers]]
    puts $handle "fetch paths at $corner ([llength $registers] registers): case, setup and hold slack (ps), start and end"
    foreach {label options} $cases {
        lassign [path_line max {*}$options] setup setup_start setup_end
        lassign [path_line min {*}$options] hold hold_start hold_end
        report_figure fetch_${label}_setup_ps $setup
        report_figure fetch_${label}_hold_ps $hold
        puts $handle [format "  %-9s setup %7s  %s -> %s" $label $setup $setup_start $setup_end]
        puts $handle [format "  %-9s hold  %7s  %s -> %s" "" $hold $hold_start $hold_end]
    }
}
