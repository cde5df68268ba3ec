# Order of the flops on one chain's stripe. Each member is {name x y group}, where the group is
# the driver of the flop's clock pin. The flops of one group stay together, so that neighbours on
# a chain hang below the same branch of the tree and their shift paths need no hold buffer. A
# clock port drives every free flop before the tree is built, so those are split into location
# clusters of about one leaf buffer's load.
proc scan_clusters {members size} {
    if {[llength $members] <= $size} { return [list $members] }
    set xs [lsort -integer [lmap member $members {lindex $member 1}]]
    set ys [lsort -integer [lmap member $members {lindex $member 2}]]
    set index [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
    set sorted [lsort -integer -index $index $members]
    set half [expr {[llength $sorted] / 2}]
    return [concat [scan_clusters [lrange $sorted 0 [expr {$half - 1}]] $size] \
        [scan_clusters [lrange $sorted $half end] $size]]
}

proc scan_centre {group index} {
    set sum 0.0
    foreach member $group { set sum [expr {$sum + [lindex $member $index]}] }
    return [expr {$sum / [llength $group]}]
}

proc scan_groups {members ports size} {
    set by_driver [dict create]
    foreach member $members { dict lappend by_driver [lindex $member 3] $member }
    set groups {}
    dict for {driver group} $by_driver {
        if {$driver in $ports} {
            lappend groups {*}[scan_clusters $group $size]
        } else {
            lappend groups $group
        }
    }
    return $groups
}

# A chain climbs the west half of its stripe and comes down the east half, so that both ends lie
# near the scan pins on the south edge. Groups are split between the halves by their centres and
# taken by their lowest flops, so that each end lies low in its half.
proc scan_order {members ports size} {
    set keyed [lmap group [scan_groups $members $ports $size] {
        list [scan_centre $group 1] [lindex [lsort -integer -index 2 $group] 0 2] $group
    }]
    set keyed [lsort -real -index 0 $keyed]
    set half [expr {[llength $members] / 2.0}]
    set taken 0
    set west {}
    set east {}
    foreach entry $keyed {
        if {$taken < $half} {
            lappend west $entry
        } else {
            lappend east $entry
        }
        incr taken [llength [lindex $entry 2]]
    }
    set groups [lmap entry [concat [lsort -integer -index 1 $west] [lsort -integer -decreasing -index 1 $east]] {
        lindex $entry 2
    }]
    set order {}
    set here ""
    foreach group [lrange $groups 0 end-1] {
        lappend order {*}[scan_path $group $here]
        set here [lrange [lindex $order end] 1 2]
    }
    lappend order {*}[lreverse [scan_path [lindex $groups end] ""]]
    return $order
}

# The flops of a group in a short path: from the one nearest the end of the chain so far, or from
# its lowest flop, each time to the nearest one left. The last group is walked back from its
# lowest flop, where the chain ends.
proc scan_path {group here} {
    if {$here eq ""} {
        set here [lrange [lindex [lsort -integer -index 2 $group] 0] 1 2]
    }
    set path {}
    while {[llength $group]} {
        set best 0
        set best_distance ""
        set index 0
        foreach member $group {
            set distance [expr {abs([lindex $member 1] - [lindex $here 0]) + abs([lindex $member 2] - [lindex $here 1])}]
            if {$best_distance eq "" || $distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        set member [lindex $group $best]
        lappend path $member
        set here [lrange $member 1 2]
        set group [lreplace $group $best $best]
    }
    return $path
}
