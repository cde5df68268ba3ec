source flow/load.tcl

set abstract $::env(VIEW_LEF)
set faults {}
proc fault {text} {
    lappend ::faults $text
    puts "  FAIL $text"
}

# abstract read behind the kit's technology
set tech_lef [lindex [read_list $kit_dir/lef.list] 0]
foreach lef [list $tech_lef $abstract] {
    with_output_to_variable text { read_lef $lef }
    puts -nonewline $text
    if {[regexp {\[(WARNING|ERROR) [^\n]*} $text message]} {
        fault "reading $lef: $message"
    }
}
set db [ord::get_db]
set tech [$db getTech]
set units [$tech getDbUnitsPerMicron]
set master [$db findMaster $design]
if {$master eq "NULL"} {
    puts "check_abstract: FAIL, no macro $design in $abstract"
    exit 1
}
set width [$master getWidth]
set height [$master getHeight]
if {$width != round($die_width * $units) || $height != round($die_height * $units)} {
    fault "macro is [expr {double($width) / $units}] x [expr {double($height) / $units}] um, the die $die_width x $die_height um"
}

# edges from the interface document
# Each port section whose heading names an edge sets that edge for the ports in its table.
set compass {west left east right north top south bottom}
set documented {}
set widths {}
set handle [open doc/interface.rst]
set lines [split [read $handle] "\n"]
close $handle
set in_ports 0
set edge ""
for {set index 0} {$index < [llength $lines] - 1} {incr index} {
    set line [lindex $lines $index]
    set underline [lindex $lines [expr {$index + 1}]]
    if {[regexp {^=+$} $underline] && $line ne ""} {
        set in_ports [expr {$line eq "Ports"}]
        continue
    }
    if {!$in_ports} continue
    if {[regexp {^-+$} $underline] && $line ne ""} {
        set edge ""
        regexp {\((west|east|north|south)\)$} $line -> edge
        continue
    }
    if {[regexp {^\s+\* - ``(\w+)``$} $line -> port]} {
        if {![regexp {^\s+- (\d+)$} [lindex $lines [expr {$index + 2}]] -> port_width]} {
            fault "no width for $port in the interface document"
            continue
        }
        dict set widths $port $port_width
        if {$edge ne ""} { dict set documented $port [dict get $compass $edge] }
    }
}
if {[dict size $widths] == 0} {
    fault "no port table in the interface document"
}

# signal pins
# Pins take their edge and stretch from the pin regions as the floorplan resolved them against the
# macros, horizontal pins on the west and east edges, vertical ones on the north and south.
set layers [dict create left $pin_hor_layers right $pin_hor_layers top $pin_ver_layers bottom $pin_ver_layers]
if {![file exists $stage_dir/pin_stretches.txt]} {
    puts "check_abstract: FAIL, no pin stretches from the floorplan in $stage_dir"
    exit 1
}
set stretches {}
foreach line [read_list $stage_dir/pin_stretches.txt] {
    lassign $line edge start end patterns
    lappend stretches $edge [list $start $end] $patterns
}
if {[llength $stretches] != [llength $pin_regions]} {
    fault "$stage_dir/pin_stretches.txt gives [expr {[llength $stretches] / 3}] stretches, the settings [expr {[llength $pin_regions] / 3}]"
}
set bits {}
set signal_pins 0
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    incr signal_pins
    set base [regsub {\[\d+\]$} $name {}]
    dict incr bits $base
    set region {}
    foreach {edge span patterns} $stretches {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set region [list $edge $span]
                break
            }
        }
        if {[llength $region]} break
    }
    if {![llength $region]} {
        fault "$name is in no pin region of the settings"
        continue
    }
    lassign $region edge span
    if {[dict exists $documented $base] && [dict get $documented $base] ne $edge} {
        fault "$name: the settings put it on the $edge edge, the interface on the [dict get $documented $base]"
    }
    set boxes [concat {*}[lmap mpin [$mterm getMPins] {$mpin getGeometry}]]
    if {![llength $boxes]} {
        fault "$name has no shape"
        continue
    }
    lassign $span low high
    foreach box $boxes {
        set layer [[$box getTechLayer] getName]
        set touches [dict get [dict create left [expr {[$box xMin] == 0}] right [expr {[$box xMax] == $width}] \
            bottom [expr {[$box yMin] == 0}] top [expr {[$box yMax] == $height}]] $edge]
        if {$edge in {left right}} {
            set along [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
        } else {
            set along [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
        }
        if {$layer ni [dict get $layers $edge]} {
            fault "$name is on $layer, the $edge edge takes [dict get $layers $edge]"
        }
        if {!$touches} {
            fault "$name does not reach the $edge edge"
        }
        if {$along < $low || $along > $high} {
            fault [format "%s lies at %.3f um along the %s edge, outside %.3f to %.3f" $name $along $edge $low $high]
        }
    }
}
dict for {port count} $widths {
    if {![dict exists $bits $port]} {
        fault "$port of the interface has no pin"
    } elseif {[dict get $bits $port] != $count} {
        fault "$port has [dict get $bits $port] pins, the interface gives $count"
    }
}
dict for {port count} $bits {
    if {![dict exists $widths $port]} { fault "pin $port is not in the interface" }
}

# supply pins
# The grid's pins are its M9 straps, and M8 may carry more of them.
foreach {net type} {VDD POWER VSS GROUND} {
    set mterm [$master findMTerm $net]
    if {$mterm eq "NULL" || [$mterm getSigType] ne $type} {
        fault "no $type pin $net"
        continue
    }
    set found {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            dict incr found [[$box getTechLayer] getName]
        }
    }
    if {![dict exists $found M9]} { fault "$net has no shape on M9" }
    foreach layer [dict keys $found] {
        if {$layer ni {M8 M9}} { fault "$net has a shape on $layer" }
    }
    set supply_layers($net) [lsort [dict keys $found]]
}

# reserved tracks
# Every third track of the floorplan's grid must be free of the abstract's shapes on that layer over
# the whole height, and every other track covered, so that the top level routes only on its own.
set handle [open $stage_dir/final.def]
set track_line ""
while {[gets $handle line] >= 0} {
    if {[regexp "^TRACKS X (-?\\d+) DO (\\d+) STEP (\\d+) LAYER $reserved_layer " $line -> first count step]} {
        set track_line $line
    }
    regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> def_units
    if {[string match COMPONENTS* $line]} break
}
close $handle
if {$track_line eq "" || ![info exists def_units]} {
    puts "check_abstract: FAIL, no $reserved_layer tracks in $stage_dir/final.def"
    exit 1
}
set scale [expr {double($units) / $def_units}]
set half [expr {[[$tech findLayer $reserved_layer] getWidth] / 2}]
set shapes {}
foreach box [$master getObstructions] {
    if {[[$box getTechLayer] getName] eq $reserved_layer} {
        lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            if {[[$box getTechLayer] getName] eq $reserved_layer} {
                lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
}
set shapes [lsort -integer -index 0 $shapes]
set blocked_reserved 0
set open_own 0
set reserved_count 0
set passed 0
for {set track 0} {$track < $count} {incr track} {
    set x [expr {round(($first + $track * $step) * $scale)}]
    set reserved [expr {$track % $reserved_every == 0}]
    set covering 0
    set touching 0
    while {$passed < [llength $shapes] && [lindex $shapes $passed 2] <= $x - $half} { incr passed }
    foreach shape [lrange $shapes $passed end] {
        lassign $shape x0 y0 x1 y1
        if {$x0 >= $x + $half} break
        if {$x1 <= $x - $half} continue
        incr touching
        if {$x0 <= $x - $half && $x1 >= $x + $half && $y0 <= 0 && $y1 >= $height} { incr covering }
    }
    set at [format %.3f [expr {double($x) / $units}]]
    if {$reserved} {
        incr reserved_count
        if {$touching} {
            incr blocked_reserved
            if {$blocked_reserved <= 5} { puts "  reserved $reserved_layer track at $at um is blocked" }
        }
    } elseif {!$covering} {
        incr open_own
        if {$open_own <= 5} { puts "  $reserved_layer track at $at um is open, but not reserved" }
    }
}
if {$blocked_reserved} {
    fault "$blocked_reserved of $reserved_count reserved $reserved_layer tracks are blocked"
}
if {$open_own} {
    fault "$open_own of [expr {$count - $reserved_count}] $reserved_layer tracks of the block are left open"
}

if {[llength $faults]} {
    puts "check_abstract: FAIL, [llength $faults] faults, first: [lindex $faults 0]"
    exit 1
}
puts [format "check_abstract: PASS, %d signal pins on their edges and layers, %d of %d %s tracks free for the top level, VDD on %s, VSS on %s" \
    $signal_pins $reserved_count $count $reserved_layer [join $supply_layers(VDD) " "] [join $supply_layers(VSS) " "]]
