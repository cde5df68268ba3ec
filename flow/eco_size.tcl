# Leaf sizes for the clock-tree ECO, computed from the arrivals on the routed start layout at SS.
#
# Each leaf of the fetch buffer's groups that arrives more than band_high after the domain's mean,
# and any other leaf more than far_ps from it, is a candidate. Each candidate in turn is tried at
# every buffer of the ladder on the start layout's extracted wires, and keeps the one that brings
# it and the other candidates on its parent net nearest the band (0 to 5 ps after the mean, and
# never outside -5 to +5 ps where a size can help), since a larger leaf loads the
# parent and delays its siblings. Ties go to the smaller cell. Rounds repeat until no candidate
# changes. Only buffers that drive registers alone are sized. Nothing is saved: the table that
# this prints goes into the ECO's table, with a reason a row.
source flow/load.tcl

set clock_corner ss
set corners [list $clock_corner [string toupper $clock_corner]]
set ::clock_tree_built 1

# The sign-off's own parasitics of the start layout and the functional constraints, where given, so
# that the sizes aim at the arrivals that the sign-off reads. The flow's extraction puts the fetch
# leaves up to 2 ps earlier on release 1.4.
if {[info exists ::env(ECO_SPEF)] && $::env(ECO_SPEF) ne ""} {
    read_db $stage_dir/final.odb
    read_libraries
    read_sdc constraints/mbr_func.sdc
    set_propagated_clock [all_clocks]
    read_spef $::env(ECO_SPEF)
} else {
    open_stage final
    set_propagated_clock [all_clocks]
    extract_parasitics -ext_model_file $rcx_rules
    set spef $stage_dir/eco_size_$clock_corner.spef
    write_spef $spef
    read_spef $spef
    file delete $spef
}
source flow/clock_leaves.tcl

set band_low 0.0
set band_high 5.0
set target_low -5.0
set target_high 5.0
# A faster flavour is taken only where it gains more than this much of the group's miss.
set fast_flavour_cost 0.5
set far_ps 15.0
set flavours {L}
if {[info exists ::env(ECO_FLAVOURS)]} { set flavours $::env(ECO_FLAVOURS) }
set ladder {}
foreach flavour $flavours {
    foreach size {BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24} {
        lappend ladder ${size}_ASAP7_75t_$flavour
    }
}

proc driver_of {inst} {
    foreach iterm [[[$inst findITerm A] getNet] getITerms] {
        if {[$iterm isOutputSignal]} { return [[$iterm getInst] getName] }
    }
    return ""
}

proc drives_registers_only {inst} {
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} { return 0 }
    foreach sink [[$output getNet] getITerms] {
        if {[$sink isOutputSignal]} continue
        set master [[$sink getInst] getMaster]
        if {[$master isBlock] || ![string match *DF* [$master getName]]} { return 0 }
    }
    return 1
}

proc clock_pins_of {leaf} {
    set pins {}
    foreach sink [[[[[block] findInst $leaf] findITerm Y] getNet] getITerms] {
        if {[$sink isOutputSignal]} continue
        lappend pins [get_pins [[$sink getInst] getName]/[[$sink getMTerm] getName]]
    }
    return $pins
}

proc offset_of {leaf} {
    set sum 0.0
    set pins [dict get $::leaf_pins $leaf]
    foreach pin $pins {
        set sum [expr {$sum + ([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
    }
    return [expr {$sum / [llength $pins] - $::domain_mean}]
}

proc outside {offset low high} {
    if {$offset > $high} { return [expr {$offset - $high}] }
    if {$offset < $low} { return [expr {$low - $offset}] }
    return 0.0
}


proc area_of {master} {
    set cell [[ord::get_db] findMaster $master]
    return [expr {[$cell getWidth] * [$cell getHeight]}]
}

# candidates and their parent nets
lassign [leaf_rows clk] domain_mean rows
set candidates {}
foreach row $rows {
    set leaf [dict get $row leaf]
    set offset [dict get $row offset]
    set inst [[block] findInst $leaf]
    if {![string match BUFx* [[$inst getMaster] getName]] || ![drives_registers_only $inst]} continue
    if {([dict get $row fetch] && $offset > $band_high) || abs($offset) > $far_ps} {
        lappend candidates [list $leaf $offset]
    }
}
set candidates [lmap item [lsort -real -decreasing -index 1 $candidates] { lindex $item 0 }]
set start [dict create]
set original [dict create]
set parent [dict create]
set leaf_pins [dict create]
foreach leaf $candidates {
    dict set leaf_pins $leaf [clock_pins_of $leaf]
    dict set start $leaf [offset_of $leaf]
    dict set original $leaf [[[[block] findInst $leaf] getMaster] getName]
    dict set parent $leaf [driver_of [[block] findInst $leaf]]
}
puts "eco_size: [llength $candidates] leaves, domain mean [format %.1f $domain_mean] ps"

for {set round 1} {$round <= 4} {incr round} {
    set changed 0
    foreach leaf $candidates {
        set group [lmap other $candidates { expr {[dict get $parent $other] eq [dict get $parent $leaf] ? $other : [continue]} }]
        set current [[[block] findInst $leaf] getMaster]
        set current [$current getName]
        set best ""
        foreach master $ladder {
            replace_cell $leaf $master
            set worst 0.0
            set aim 0.0
            foreach other $group {
                set offset [offset_of $other]
                set worst [expr {max($worst, [outside $offset $::target_low $::target_high])}]
                set aim [expr {$aim + [outside $offset $::band_low $::band_high]}]
            }
            set cost [expr {10.0 * $worst + $aim + ([string match *_SL $master] ? $::fast_flavour_cost : 0.0)}]
            set key [list $cost [area_of $master]]
            if {$best eq "" || [lindex $key 0] < [lindex $best 0] - 0.05 ||
                (abs([lindex $key 0] - [lindex $best 0]) <= 0.05 && [lindex $key 1] < [lindex $best 1])} {
                set best [list {*}$key $master]
            }
        }
        replace_cell $leaf [lindex $best 2]
        if {[lindex $best 2] ne $current} { incr changed }
        puts [format "eco_size: round %d %s %s, group miss %.1f ps" $round $leaf [lindex $best 2] [lindex $best 0]]
    }
    lassign [leaf_rows clk] domain_mean rows
    puts "eco_size: round $round changed $changed leaves, domain mean [format %.1f $domain_mean] ps"
    if {!$changed} break
}

puts "eco_size: table (instance, old cell, new cell, offset before, offset after, parent)"
foreach leaf $candidates {
    set old [dict get $original $leaf]
    set new [[[[block] findInst $leaf] getMaster] getName]
    puts [format "eco_size: %s\t%s\t%s\t%+.1f\t%+.1f\t%s%s" $leaf $old $new [dict get $start $leaf] \
        [offset_of $leaf] [dict get $parent $leaf] [expr {$old eq $new ? "\tunchanged" : ""}]]
}
set handle [open $stage_dir/logs/eco_size_ss.txt w]
report_clock_leaves $handle $clock_corner
report_fetch_paths $handle $clock_corner
close $handle
