# macro queries
# Each group is found by its master and the unit in its instance path, and its members are
# numbered by the last index in the path (g_bank[2], u_cq1).
proc find_macros {master unit count} {
    set found {}
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        if {![string match $unit [$inst getName]]} continue
        set index [lindex [regexp -all -inline {[0-9]+} [$inst getName]] end]
        if {$count == 1} { set index 0 }
        if {[dict exists $found $index]} {
            error "floorplan: two $master in $unit with index $index"
        }
        dict set found $index $inst
    }
    for {set index 0} {$index < $count} {incr index} {
        if {![dict exists $found $index]} {
            error "floorplan: no $master number $index in $unit"
        }
    }
    if {[dict size $found] != $count} {
        error "floorplan: [dict size $found] $master in $unit, not $count"
    }
    return [lmap index [lsort -integer [dict keys $found]] {dict get $found $index}]
}

# Macros are named in the settings by group and number: rc0 to rc3, tp0 to tp3, cq0, cq1 and pb.
proc macro_keys {caches transposes queues buffers} {
    set keys [dict create]
    foreach group {rc tp cq pb} members [list $caches $transposes $queues $buffers] {
        set index 0
        foreach inst $members {
            dict set keys [expr {$group eq "pb" ? $group : "$group$index"}] $inst
            incr index
        }
    }
    return $keys
}

proc all_macro_keys {} {
    return [macro_keys [find_macros fakeram_256x64 *refcache* 4] [find_macros fakeregfile_64x64 *transpose* 4] \
        [find_macros fakeregfile_128x64 *coef_queue* 2] [find_macros fakeregfile_128x64 *pred_buf* 1]]
}

# extent of a macro along an edge, in um
proc macro_span {inst edge} {
    set box [$inst getBBox]
    if {$edge in {top bottom}} {
        return [list [microns [$box xMin]] [microns [$box xMax]]]
    }
    return [list [microns [$box yMin]] [microns [$box yMax]]]
}

# a macro stands on an edge when its halo reaches the core edge
proc on_edge {inst edge} {
    set box [$inst getBBox]
    set core [[block] getCoreArea]
    set reach [dbu $::macro_halo]
    switch $edge {
        left   { return [expr {[$box xMin] - [$core xMin] <= $reach}] }
        right  { return [expr {[$core xMax] - [$box xMax] <= $reach}] }
        bottom { return [expr {[$box yMin] - [$core yMin] <= $reach}] }
        top    { return [expr {[$core yMax] - [$box yMax] <= $reach}] }
    }
}

# A bound of a stretch is a share of the edge, or a macro's key, which ends the stretch at the
# macro's halo.
proc pin_stretch {keys edge share length} {
    lassign $share first last
    if {[dict exists $keys $first]} {
        set start [expr {[lindex [macro_span [dict get $keys $first] $edge] 1] + $::macro_halo}]
    } else {
        set start [expr {$first * $length}]
    }
    if {[dict exists $keys $last]} {
        set end [expr {[lindex [macro_span [dict get $keys $last] $edge] 0] - $::macro_halo}]
    } else {
        set end [expr {$last * $length}]
    }
    return [list $start $end]
}

# macros on the edge, with their halos, that a stretch from start to end reaches
proc stretch_macros {keys edge start end crossed} {
    set reached {}
    dict for {key inst} $keys {
        if {$key in $crossed || ![on_edge $inst $edge]} continue
        lassign [macro_span $inst $edge] low high
        if {$start < $high + $::macro_halo && $end > $low - $::macro_halo} {
            lappend reached "$key ([$inst getName]) at $low-$high"
        }
    }
    return $reached
}
