source flow/load.tcl

open_stage place_global
run_hook scan_stitch

# clock domain of each scan flop, traced back through the clock gates to a clock port
proc clock_port {net} {
    foreach bterm [$net getBTerms] {
        return [$bterm getName]
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            return [clock_port [[$inst findITerm CLK] getNet]]
        }
    }
    return ""
}

# the driver of a clock pin at this stage: a clock port, or a gate
proc clock_driver {net} {
    foreach bterm [$net getBTerms] {
        return [$bterm getName]
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [[$iterm getInst] getName] }
    }
    return ""
}

set flops [dict create]
foreach inst [[block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    set port [clock_port $net]
    if {$port ni {clk cfg_clk}} {
        error "scan: [$inst getName] is clocked from no clock port"
    }
    set box [$inst getBBox]
    dict lappend flops $port [list [$inst getName] [expr {([$box xMin] + [$box xMax]) / 2}] \
        [expr {([$box yMin] + [$box yMax]) / 2}] [clock_driver $net]]
}

# chains by clock gate
# The core flops are cut into vertical stripes of equal length, one chain each, and the control
# domain has a chain of its own.
source flow/scan_order.tcl
set ports {clk cfg_clk}
set core_chains [expr {$scan_chains - 1}]
set core_flops [lsort -integer -index 1 [dict get $flops clk]]
set count [llength $core_flops]
set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * $count / $core_chains}]
    set last [expr {($chain + 1) * $count / $core_chains - 1}]
    dict set chains $chain [scan_order [lrange $core_flops $first $last] $ports $scan_cluster_size]
}
dict set chains $scan_control_chain [scan_order [dict get $flops cfg_clk] $ports $scan_cluster_size]

# No chain ends on a stage of a reset synchronizer: the last other flop of such a chain is moved to
# its end.
dict for {chain members} $chains {
    if {![string match *reset_sync* [lindex $members end 0]]} continue
    for {set i [expr {[llength $members] - 1}]} {$i >= 0} {incr i -1} {
        if {![string match *reset_sync* [lindex $members $i 0]]} break
    }
    if {$i < 0} {
        error "scan: chain $chain holds only reset synchronizer flops"
    }
    set moved [lindex $members $i]
    dict set chains $chain [concat [lreplace $members $i $i] [list $moved]]
    puts "scan: chain $chain would end on a reset synchronizer; [lindex $moved 0] moved to its end"
}

# stitching
# SDFH has only QN, so every chain inverts at each flop. The scan outputs lose their tie cells and
# get a buffer from the last flop of their chain.
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set total_length 0.0
dict for {chain members} $chains {
    set in_net [[[block] findBTerm "scan_in\[$chain\]"] getNet]
    set out_term [[block] findBTerm "scan_out\[$chain\]"]
    set out_net [$out_term getNet]
    foreach iterm [$out_net getITerms] {
        set tie [$iterm getInst]
        $iterm disconnect
        set used 0
        foreach term [$tie getITerms] {
            if {[$term getSigType] eq "SIGNAL" && [$term getNet] ne "NULL"} { incr used }
        }
        if {!$used} { odb::dbInst_destroy $tie }
    }

    set previous $in_net
    set length 0
    set last [lrange [lindex $members 0] 1 2]
    foreach member $members {
        set inst [[block] findInst [lindex $member 0]]
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        incr length [expr {abs([lindex $member 1] - [lindex $last 0]) + abs([lindex $member 2] - [lindex $last 1])}]
        set last [lrange $member 1 2]
    }
    set total_length [expr {$total_length + [microns $length]}]

    set buffer [odb::dbInst_create [block] $buffer_master scan_out_buffer_$chain]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
    set pin [lindex [[lindex [$out_term getBPins] 0] getBoxes] 0]
    $buffer setLocation [$pin xMin] [expr {[$pin yMin] + [dbu 2.0]}]
    $buffer setPlacementStatus PLACED
    report_figure "chain_$chain" "[llength $members] flops"
}
report_figure scan_link_length_um [format %.0f $total_length]

save_stage scan_stitch
