source flow/load.tcl

set checked_stage place_detail
if {[info exists ::env(CHECK_STAGE)]} { set checked_stage $::env(CHECK_STAGE) }
read_db $stage_dir/$checked_stage.odb

set faults 0
proc fault {text} {
    puts "  FAIL $text"
    incr ::faults
}
proc passed {text} {
    puts "  ok   $text"
}

set block [block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set core [$block getCoreArea]

# settings against the specification's limits and targets
puts "check settings"
set handle [open signoff/$design.limits.toml]
set limits [read $handle]
close $handle
regexp {top_layer\s*=\s*"([^"]+)"} $limits -> limit_layer
regexp {top_supply_layer\s*=\s*"([^"]+)"} $limits -> limit_supply
set top_signal [lindex [split $signal_layers -] 1]
if {$top_signal ne $limit_layer || [lindex [split $clock_layers -] 1] ne $limit_layer} {
    fault "signals and clocks route up to $top_signal, the limit is $limit_layer"
}
if {$scan_chains != 16 || $reserved_every != 3 || $reserved_layer ne $limit_layer} {
    fault "settings give $scan_chains chains and every $reserved_every $reserved_layer track reserved"
}
if {!$faults} {
    passed "signals up to $limit_layer, supply up to $limit_supply, $scan_chains chains, every $reserved_every $reserved_layer track reserved"
}

# outline and utilization
puts "check outline"
set width [microns [$die dx]]
set height [microns [$die dy]]
if {abs($width - $die_width) > 0.001 || abs($height - $die_height) > 0.001} {
    fault "die is $width x $height um, settings say $die_width x $die_height"
}
set ratio [expr {$width / $height}]
if {$ratio < 1.25 || $ratio > 1.35} {
    fault [format "aspect ratio %.3f, outside 1.25 to 1.35" $ratio]
} else {
    passed [format "die %.3f x %.3f um, aspect %.3f" $width $height $ratio]
}

set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set macros {}
set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } elseif {[$master getType] eq "CORE_WELLTAP" || [$master isEndCap]} {
        set tap_area [expr {$tap_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cells
        if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
    }
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]
# Placement adds its buffers to the 54% of the scan netlist. Past 60% the later repairs and the
# clock tree would have too little room.
if {$utilization < 52.0 || $utilization > 60.0} {
    fault [format "utilization %.1f%%, outside 52 to 60%%" $utilization]
} else {
    passed [format "utilization %.1f%% (cells %.0f, taps %.0f, macros %.0f of %.0f um2)" $utilization $cell_area $tap_area $macro_area $core_area]
}

set share [expr {100.0 * $slvt / $cells}]
if {$share > 35.0} {
    fault [format "SLVT cells are %.1f%% of %d, over 35%%" $share $cells]
} else {
    passed [format "SLVT cells are %.1f%% of %d" $share $cells]
}

# macro count, orientation and side
puts "check macros"
set expected {
    fakeram_256x64     *refcache*   {MY R0 MY R0} north
    fakeregfile_64x64  *transpose*  {MY MY R0 R0} south
    fakeregfile_128x64 *coef_queue* {MY MY}       west
    fakeregfile_128x64 *pred_buf*   {R0}          east
}
set grid [$tech getManufacturingGrid]
# Macros stand on the M4 track pitch for pin access, so flush means within one pitch.
set m4_tracks [[$block findTrackGrid [$tech findLayer M4]] getGridY]
set m4_pitch [expr {[lindex $m4_tracks 1] - [lindex $m4_tracks 0]}]
foreach {master unit orientations side} $expected {
    set found {}
    foreach inst $macros {
        if {[[$inst getMaster] getName] eq $master && [string match $unit [$inst getName]]} {
            set index [lindex [regexp -all -inline {[0-9]+} [$inst getName]] end]
            if {[llength $orientations] == 1} { set index 0 }
            dict set found $index $inst
        }
    }
    if {[dict size $found] != [llength $orientations]} {
        fault "[dict size $found] $master in $unit, not [llength $orientations]"
        continue
    }
    set index 0
    foreach orientation $orientations {
        set inst [dict get $found $index]
        set box [$inst getBBox]
        set name [$inst getName]
        if {[$inst getOrient] ne $orientation} {
            fault "$name is [$inst getOrient], not $orientation"
        }
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            fault "$name is [$inst getPlacementStatus], not fixed"
        }
        if {[$box xMin] % $grid || [$box yMin] % $grid} {
            fault "$name is off the manufacturing grid"
        }
        set centre_x [expr {([$box xMin] + [$box xMax]) / 2 - ([$core xMin] + [$core xMax]) / 2}]
        set centre_y [expr {([$box yMin] + [$box yMax]) / 2 - ([$core yMin] + [$core yMax]) / 2}]
        switch $side {
            north { set right [expr {[$core yMax] - [$box yMax] < $m4_pitch}] }
            south { set right [expr {[$box yMin] < [$core yMin] + 2 * [$box dy] && abs($centre_x) < [$core dx] / 6}] }
            west  { set right [expr {[$box xMin] - [$core xMin] < $m4_pitch && abs($centre_y) < [$box dy]}] }
            east  { set right [expr {abs([microns $centre_y]) < 1.0 && [microns [expr {[$core xMax] - [$box xMax]}]] >= $least_row_width}] }
        }
        if {!$right} {
            fault "$name is not placed on the $side side as planned"
        }
        incr index
    }
    passed "[llength $orientations] $master in $unit: [join $orientations { }], $side"
}

# keep-outs and short rows
puts "check keep-outs"
set halo [dbu $macro_halo]
set intruders {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    foreach macro $macros {
        set keep [$macro getBBox]
        if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
            [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
            lappend intruders [$inst getName]
        }
    }
}
if {[llength $intruders]} {
    fault "[llength $intruders] cells in macro halos, such as [lrange $intruders 0 4]"
} else {
    passed "no cell within $macro_halo um of a macro"
}
set taps {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_WELLTAP"} continue
    set at [$inst getBBox]
    dict lappend taps [$at yMin] [list [$at xMin] [$at xMax]]
}
set narrow 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set length [microns [$box dx]]
    if {$length >= $least_row_width} continue
    set found 0
    foreach span [expr {[dict exists $taps [$box yMin]] ? [dict get $taps [$box yMin]] : {}}] {
        lassign $span x0 x1
        if {$x0 >= [$box xMin] && $x1 <= [$box xMax]} { incr found }
    }
    if {!$found} {
        fault "row [$row getName] of [format %.2f $length] um has no tap"
        incr narrow
    }
}
if {!$narrow} {
    passed "every row under $least_row_width um has its own tap"
}

# pins by edge and layer
puts "check pins"
source flow/macro_keys.tcl
set keys [all_macro_keys]
set edge_of {}
foreach {edge share patterns} $pin_regions {
    set length [microns [expr {$edge in {left right} ? [$die dy] : [$die dx]}]]
    lassign [pin_stretch $keys $edge $share $length] start end
    foreach port [get_ports $patterns] {
        dict set edge_of [get_name $port] [list $edge [list [expr {$start / $length}] [expr {$end / $length}]]]
    }
}
set crossing 0
set misplaced 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    if {![dict exists $edge_of $name]} {
        fault "$name has no edge in the settings"
        incr misplaced
        continue
    }
    lassign [dict get $edge_of $name] edge share
    set pins [$bterm getBPins]
    if {![llength $pins]} {
        fault "$name has no pin"
        incr misplaced
        continue
    }
    foreach box [[lindex $pins 0] getBoxes] {
        set layer [[$box getTechLayer] getName]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        switch $edge {
            left   { set on [expr {[$box xMin] == [$die xMin]}]; set along $y; set length [$die dy]; set layers $pin_hor_layers }
            right  { set on [expr {[$box xMax] == [$die xMax]}]; set along $y; set length [$die dy]; set layers $pin_hor_layers }
            top    { set on [expr {[$box yMax] == [$die yMax]}]; set along $x; set length [$die dx]; set layers $pin_ver_layers }
            bottom { set on [expr {[$box yMin] == [$die yMin]}]; set along $x; set length [$die dx]; set layers $pin_ver_layers }
        }
        set at [expr {double($along) / $length}]
        if {!$on || $at < [lindex $share 0] || $at > [lindex $share 1] || $layer ni $layers} {
            fault [format "%s is on %s at %.3f of the edge, not on the %s edge in %.3f to %.3f on %s" $name $layer $at $edge \
                {*}$share $layers]
            incr misplaced
        }
        set low [microns [expr {$edge in {left right} ? [$box yMin] : [$box xMin]}]]
        set high [microns [expr {$edge in {left right} ? [$box yMax] : [$box xMax]}]]
        foreach reached [stretch_macros $keys $edge $low $high $pin_crossed_macros] {
            fault "$name stands over $reached or its halo"
            incr crossing
        }
    }
}
if {!$misplaced} {
    passed "[llength [$block getBTerms]] ports on their edges and layers"
}
if {!$crossing} {
    passed "no pin stands over a macro on its edge or its halo, but beside [join $pin_crossed_macros {, }]"
}

# routing layers
puts "check routing layers"
set highest [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
if {$highest ne $top_signal} {
    fault "signals may route up to $highest, not $top_signal"
} else {
    passed "signals route up to $highest"
}
set layer [$tech findLayer $reserved_layer]
set tracks [[$block findTrackGrid $layer] getGridX]
set blocked {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] ne $reserved_layer} continue
    if {[$box yMin] > [$die yMin] || [$box yMax] < [$die yMax]} continue
    dict set blocked [expr {([$box xMin] + [$box xMax]) / 2}] 1
}
set missing 0
set index 0
foreach x $tracks {
    if {$index % $reserved_every == 0 && ![dict exists $blocked $x]} { incr missing }
    incr index
}
if {$missing} {
    fault "$missing of every third $reserved_layer track are not blocked over the die"
} else {
    passed "[dict size $blocked] $reserved_layer tracks blocked for the top level, every $reserved_every"
}
set supply_layers {}
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} continue
            set layer [[$sbox getTechLayer] getName]
            dict set supply_layers $layer 1
            if {$layer eq $reserved_layer} {
                fault "[$net getName] has a strap on $reserved_layer"
                break
            }
        }
    }
}
set top_supply [lindex [lsort -dictionary [dict keys $supply_layers]] end]
if {$top_supply ne $limit_supply} {
    fault "the grid ends on $top_supply, not $limit_supply"
} else {
    passed "supply straps on [join [lsort -dictionary [dict keys $supply_layers]] { }]"
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set layer [[$box getTechLayer] getRoutingLevel]
            if {$layer > [[$tech findLayer $limit_layer] getRoutingLevel]} {
                fault "[$bterm getName] has a pin above $limit_layer"
            }
        }
    }
}

# scan
puts "check scan"
set plain {}
set open_enable {}
set scan_flops 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
        incr scan_flops
        if {[[$inst findITerm SE] getNet] eq "NULL"} { lappend open_enable [$inst getName] }
    } elseif {[regexp {^(DFF|SDF)} $master]} {
        set kept 0
        foreach pattern $scan_keep_out {
            if {[string match $pattern [$inst getName]]} { set kept 1 }
        }
        if {!$kept} { lappend plain [$inst getName] }
    }
}
if {[llength $plain]} {
    fault "[llength $plain] flops off the chains, such as [lrange $plain 0 4]"
}
if {[llength $open_enable]} {
    fault "[llength $open_enable] scan flops without scan enable"
}
set chain_ports [llength [get_ports scan_in*]]
if {$chain_ports != $scan_chains || [llength [get_ports scan_out*]] != $scan_chains} {
    fault "$chain_ports scan inputs for $scan_chains chains"
}
if {![llength $plain] && ![llength $open_enable]} {
    passed "$scan_flops scan flops, all on $scan_enable; only the synchronizer stages kept off"
}

# chains, followed from each scan input through buffers to its scan output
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
proc next_links {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
            lappend found [list flop $inst]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend found {*}[next_links [$out getNet]]
                }
            }
        }
    }
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} { lappend found [list port [$bterm getName]] }
    }
    return $found
}

set seen {}
set chained 0
set core_lengths {}
set far_ends 0
# A chain over the macros on the south edge ends above them, so the ends may lie as far above the
# chain's lowest flop as those macros and the ones stacked on them reach with their halo.
set stack_top [$core yMin]
dict for {key inst} $keys {
    if {![on_edge $inst bottom]} continue
    set box [$inst getBBox]
    set top [$box yMax]
    dict for {other above} $keys {
        set upper [$above getBBox]
        if {[$upper xMin] < [$box xMax] && [$upper xMax] > [$box xMin] && [$upper yMin] - $top <= [dbu $macro_halo]} {
            set top [expr {max($top, [$upper yMax])}]
        }
    }
    set stack_top [expr {max($stack_top, $top)}]
}
set south_reach [expr {$stack_top + [dbu $macro_halo] - [$core yMin]}]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set domain [expr {$chain == $scan_control_chain ? "cfg_clk" : "clk"}]
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set end ""
    set mixed 0
    while {$end eq ""} {
        set links [next_links $net]
        if {[llength $links] != 1} {
            fault "chain $chain branches or stops after $length flops"
            break
        }
        lassign [lindex $links 0] kind what
        if {$kind eq "port"} {
            set end $what
            break
        }
        if {[dict exists $seen [$what getName]]} {
            fault "chain $chain meets [$what getName] a second time"
            break
        }
        dict set seen [$what getName] $chain
        if {[clock_port [[$what findITerm CLK] getNet]] ne $domain} { incr mixed }
        if {!$length} {
            set first $what
            set lowest [lindex [$what getLocation] 1]
        }
        set lowest [expr {min($lowest, [lindex [$what getLocation] 1])}]
        set last $what
        incr length
        set net [[$what findITerm QN] getNet]
    }
    if {$length} {
        foreach {name flop} [list first $first last $last] {
            set y [lindex [$flop getLocation] 1]
            if {$y - $lowest > $south_reach} {
                fault "chain $chain has its $name flop [format %.1f [microns [expr {$y - $lowest}]]] um above its lowest flop, past [format %.1f [microns $south_reach]] um"
                incr far_ends
            }
        }
    }
    if {$chain != $scan_control_chain} { lappend core_lengths $length }
    if {$end ne "" && $end ne "scan_out\[$chain\]"} {
        fault "chain $chain ends at $end"
    }
    if {$mixed} {
        fault "chain $chain has $mixed flops off the $domain domain"
    }
    incr chained $length
    puts "       chain $chain: $length flops on $domain"
}
set core_lengths [lsort -integer $core_lengths]
if {[lindex $core_lengths end] - [lindex $core_lengths 0] > 1} {
    fault "core chains hold [lindex $core_lengths 0] to [lindex $core_lengths end] flops, more than one apart"
} elseif {!$far_ends} {
    passed "core chains of [lindex $core_lengths 0] to [lindex $core_lengths end] flops, both ends of every chain within [format %.1f [microns $south_reach]] um of its lowest flop"
}
if {$chained != $scan_flops} {
    fault "$chained of $scan_flops scan flops are on the chains"
} else {
    passed "$scan_chains chains hold all $scan_flops scan flops, the control domain on chain $scan_control_chain"
}

if {$faults} {
    puts "check_layout: FAIL ($faults)"
    exit 1
}
puts "check_layout: PASS"
