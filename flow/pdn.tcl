source flow/load.tcl

open_stage scan_swap
run_hook pdn

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# strap places
# M9 straps are centred between two free M7 tracks, so that the single-cut M7 pads of the M6 to M9
# stacks keep clear of the tracks reserved for the top level. M8 straps leave a gap over each M6
# strap for the M8 pads of the same stacks.
set core [[block] getCoreArea]
set tech [[ord::get_db] getTech]
set reserved [$tech findLayer $reserved_layer]
set tracks [[[block] findTrackGrid $reserved] getGridX]
set track_pitch [microns [expr {[lindex $tracks 1] - [lindex $tracks 0]}]]
set reserved_pitch [expr {$reserved_every * $track_pitch}]
if {abs(fmod($m9_pitch / 2.0 / $reserved_pitch + 0.5, 1.0) - 0.5) > 1e-6} {
    error "pdn: half the M9 pitch is no multiple of the reserved track pitch $reserved_pitch"
}
set first_free [expr {[microns [lindex $tracks 0]] + $reserved_pitch / 2.0}]
set core_x0 [microns [$core xMin]]
set m9_centre [expr {$first_free + ceil(($core_x0 + $m9_width / 2.0 - $first_free) / $reserved_pitch) * $reserved_pitch}]
set m9_offset [format %.3f [expr {$m9_centre - $core_x0}]]
if {abs(fmod($m6_pitch / $m8_pitch + 0.5, 1.0) - 0.5) > 1e-6} {
    error "pdn: the M6 pitch is no multiple of the M8 pitch"
}
set m8_offset [format %.3f [expr {$m6_offset + $m8_pitch / 4.0}]]

# core grid up to M9
# M7 carries no strap. M6 reaches M9 by stacked vias of one column where they cross.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M9 -width $m9_width -pitch $m9_pitch -offset $m9_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M9} -fixed_vias {VIA67 VIA78 VIA89} -max_columns 1 -max_rows $stack_rows \
    -cut_pitch $stack_cut_pitch

# macro grid
# The macros' supply pins are M4 bars across their whole width. M5 straps over each macro pick
# them up and meet the core's M6 straps.
define_pdn_grid -name macros -macro -default -voltage_domains CORE -halo $macro_grid_halo
add_pdn_stripe -grid macros -layer M5 -width $macro_m5_width -pitch $macro_m5_pitch -offset [expr {$macro_m5_pitch / 4.0}]
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# M8 mesh
# pdngen joins only neighbouring layers of one grid, and M6 and M8 run the same way, so the M8
# straps are a second grid on the M9 straps already built.
pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name upper -voltage_domains CORE -pins M9
add_pdn_stripe -grid upper -layer M8 -width $m8_width -pitch $m8_pitch -offset $m8_offset
add_pdn_stripe -grid upper -layer M9 -width $m9_width -pitch $m9_pitch -offset $m9_offset
add_pdn_connect -grid upper -layers {M8 M9} -cut_pitch $stack_cut_pitch
pdngen

# reserved M7 tracks
# They go in after the grid, since pdngen keeps a wide-metal spacing from any M7 obstruction and
# would find no room for the stacks between reserved tracks.
set half_width [expr {[$reserved getWidth] / 2}]
set die [[block] getDieArea]
set count 0
set index 0
foreach x $tracks {
    if {$index % $reserved_every == 0} {
        odb::dbObstruction_create [block] $reserved [expr {$x - $half_width}] [$die yMin] [expr {$x + $half_width}] [$die yMax]
        incr count
    }
    incr index
}
report_figure reserved_tracks "$count of $index $reserved_layer tracks"

# every supply pin on its net, and each net in one piece
set open {}
foreach inst [[block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL"} {
            lappend open [$inst getName]/[[$iterm getMTerm] getName]
        }
    }
}
if {[llength $open]} {
    error "pdn: [llength $open] supply pins on no net, such as [lrange $open 0 9]"
}
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

# every macro supply pin under a via of the grid, and no M7 metal on a reserved track
foreach net {VDD VSS} {
    set vias {}
    set blocking 0
    foreach swire [[[block] findNet $net] getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} {
                set via [$sbox getTechVia]
                if {$via eq "NULL"} { set via [$sbox getBlockVia] }
                if {[[$via getBottomLayer] getName] eq "M4"} {
                    lappend vias [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
                }
                set boxes [$sbox getViaBoxes]
            } else {
                set boxes [list $sbox]
            }
            foreach box $boxes {
                if {[$box getTechLayer] ne $reserved} continue
                set x0 [$box xMin]
                set x1 [$box xMax]
                set first [expr {int(floor(($x0 - [lindex $tracks 0]) / double([dbu $reserved_pitch])))}]
                foreach step {0 1} {
                    set track [expr {[lindex $tracks 0] + ($first + $step) * [dbu $reserved_pitch]}]
                    if {$x1 > $track - 3 * $half_width && $x0 < $track + 3 * $half_width} { incr blocking }
                }
            }
        }
    }
    if {$blocking} {
        error "pdn: $blocking $net shapes on $reserved_layer come within a spacing of a reserved track"
    }
    foreach inst [[block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set joined 0
        foreach via $vias {
            lassign $via x0 y0 x1 y1
            if {$x0 >= [$box xMin] && $x1 <= [$box xMax] && $y0 >= [$box yMin] && $y1 <= [$box yMax]} {
                incr joined
            }
        }
        if {!$joined} {
            error "pdn: [$inst getName]/$net has no via to the grid"
        }
    }
}
report_figure m9_offset_um $m9_offset
report_figure m8_offset_um $m8_offset

save_stage pdn
