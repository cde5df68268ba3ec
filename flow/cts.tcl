source flow/load.tcl

open_stage place_detail
run_hook cts
set_wire_rc -clock -layer $cts_wire_layer

# macro clock gates
# Each SRAM clock pin is driven by a clock gate of its own. The gates' clock inputs are taken off
# the clock nets before the tree is built and hung on the register tree afterwards. Left on, the
# tree builder gives them a tree of their own that arrives far earlier than the flops, and hold
# repair pays for the difference. A gate must sit on a clock port's net here, never behind another
# unit's gate, which closes while the macro is still read.
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}
set macro_gates {}
foreach inst [[block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || $net eq ""} continue
        set driver [net_driver $net]
        if {$driver eq ""} continue
        set gate [$driver getInst]
        if {![string match ICG* [[$gate getMaster] getName]]} continue
        if {[llength [$net getITerms]] != 2} {
            error "cts: [$gate getName] drives more than the macro pin [$inst getName]/[[$iterm getMTerm] getName]"
        }
        set clock_net [[$gate findITerm CLK] getNet]
        set port [$clock_net getName]
        if {[lsearch -exact $clock_ports $port] < 0} {
            error "cts: [$gate getName] takes its clock from $port, not from a clock port"
        }
        lappend macro_gates [list $gate $iterm $port]
        [$gate findITerm CLK] disconnect
    }
}
report_figure macro_clock_pins [llength $macro_gates]
if {[llength $macro_gates] != $macro_gate_count} {
    error "cts: [llength $macro_gates] macro clock gates, not $macro_gate_count"
}

# tree
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers -no_inverters \
    -max_skew $cts_max_skew -max_slew $cts_max_slew

# register tree nets
# Each net of the tree is followed from its clock port through buffers only, so that a macro
# never lands behind a clock gate.
proc leaf_nets {port} {
    set found {}
    set queue [list [[block] findNet $port]]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        set registers 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match BUF* $master]} {
                lappend queue [[$inst findITerm Y] getNet]
            } elseif {[string match *DF* $master]} {
                incr registers
            }
        }
        if {$registers} { lappend found $net }
    }
    return $found
}

proc driver_location {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [lrange [$iterm getAvgXY] 1 2] }
    }
    foreach bterm [$net getBTerms] {
        return [lrange [$bterm getFirstPinLocation] 1 2]
    }
    error "cts: [$net getName] has no driver"
}

set leaves {}
foreach port $clock_ports {
    dict set leaves $port [lmap net [leaf_nets $port] {list $net {*}[driver_location $net]}]
}

# macro clock gates back on the register tree
# The gates of one macro stand where a leaf buffer would, one gate delay ahead of the register
# leaves, so that the macro pins arrive with the flops around them. They are fed by a buffer of
# their own beside the macro, a twin of the buffer that drives the nearest leaf, because the gates'
# clock inputs hung on that buffer's long net slowed its edges past 140 ps. Both gates of a 1R1W
# macro hang on one net. Each gate is sized up to drive its pin as a leaf buffer would.
set macro_pins {}
set macro_ports {}
foreach entry $macro_gates {
    lassign $entry gate iterm port
    dict lappend macro_pins [[$iterm getInst] getName] [list $gate $iterm]
    dict set macro_ports [[$iterm getInst] getName] $port
}
set gate_master [[ord::get_db] findMaster $cts_macro_gate]
if {$gate_master eq "NULL"} { error "cts: no cell $cts_macro_gate" }
dict for {name pairs} $macro_pins {
    set port [dict get $macro_ports $name]
    set x 0.0
    set y 0.0
    foreach pair $pairs {
        lassign [[lindex $pair 1] getAvgXY] found pin_x pin_y
        set x [expr {$x + double($pin_x) / [llength $pairs]}]
        set y [expr {$y + double($pin_y) / [llength $pairs]}]
    }
    set best ""
    set best_distance inf
    foreach leaf [dict get $leaves $port] {
        lassign $leaf net leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "cts: no leaf of $port for $name"
    }
    set leaf_buffer [[net_driver $best] getInst]
    set feed [[$leaf_buffer findITerm A] getNet]
    set feed_driver [net_driver $feed]
    if {$feed_driver eq ""} {
        error "cts: the leaf [$leaf_buffer getName] of $name hangs on the clock port"
    }
    set feed_buffer [$feed_driver getInst]
    set label [string trim [regsub -all {[^A-Za-z0-9]+} [string map {u_macro ""} $name] _] _]
    set buffer [odb::dbInst_create [block] [$feed_buffer getMaster] clkbuf_macro_$label]
    set net [odb::dbNet_create [block] clknet_macro_$label]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$feed_buffer findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {round($x)}] [expr {round($y)}]
    $buffer setPlacementStatus PLACED
    foreach pair $pairs {
        lassign $pair gate iterm
        $gate swapMaster $gate_master
        [$gate findITerm CLK] connect $net
        lassign [$iterm getAvgXY] found pin_x pin_y
        $gate setLocation $pin_x $pin_y
        $gate setPlacementStatus PLACED
        puts [format "macro clock %s/%s by %s on %s, twin of %s, leaf %s %.1f um away" $name \
            [[$iterm getMTerm] getName] [$gate getName] [$net getName] [$feed_buffer getName] \
            [$leaf_buffer getName] [microns $best_distance]]
    }
}

# clocks left without a tree
# A clock with only a few registers may get no buffer at all, which sign-off counts as no tree.
foreach port $clock_ports {
    set net [[block] findNet $port]
    set sinks [llength [$net getITerms]]
    set buffered 0
    foreach iterm [$net getITerms] {
        if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} { set buffered 1 }
    }
    if {!$buffered && $sinks <= $cts_least_sinks} {
        insert_buffer -net $port -buffer_cell $cts_fix_buffer -buffer_name ${port}_root -net_name ${port}_root
        puts "cts: $port had $sinks sinks and no tree, root buffer added"
    } elseif {!$buffered} {
        error "cts: $port drives $sinks pins with no tree"
    }
}

# timing after the tree
# The constraints are read again so that the port delays count from the registers' mean arrival.
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer $cts_wire_layer
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# legalize
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_placement
set clock_stage cts
source scripts/clock_report.tcl
report_timing_figures
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $stage_dir/logs/cts_paths.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $stage_dir/logs/cts_hold_paths.txt

save_stage cts
