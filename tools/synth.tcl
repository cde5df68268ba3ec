set kit $::env(KIT_DIR)
set out $::env(SYNTH_DIR)
file mkdir $out

set_thread_count $::env(THREADS)

proc read_lines {path} {
    set handle [open $path]
    set lines {}
    foreach line [split [read $handle] "\n"] {
        set line [string trim [regsub {(//|#).*$} $line ""]]
        if {$line ne ""} { lappend lines $line }
    }
    close $handle
    return $lines
}

# libraries, cells of the chosen flavours before the macros
foreach lib [read_lines $kit/lib_SS.list] {
    set name [file tail $lib]
    if {[string match fake* $name]} {
        read_liberty $lib
        continue
    }
    foreach vt $::env(SYNTH_VTS) {
        if {[string match "*_${vt}_*" $name]} { read_liberty $lib }
    }
}
read_lef [lindex [read_lines $kit/lef.list] 0]
read_lef [lindex [read_lines $kit/lef.list] 1]

# cells
# The platform bars the weakest cells to ease routing. Flops are kept to those with a scan twin
# (DFFHQN*, swapped for SDFH* after the floorplan), so DFFHQx4 and the falling-edge flops stay out.
# Scan flops and clock gates come in only where the RTL or the flow puts them.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DHL* DLL*}

# registers
# Registers keep their names and are neither merged nor dropped when constant or equal, so that the
# sign-off proof against the RTL pairs them one to one. No register may hold its complement.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# sources
set files {}
set includes {}
foreach word [read_lines $::env(RTL_LIST)] {
    if {[regexp {^\+incdir\+(.*)$} $word -> folder]} {
        lappend includes {*}[split [string trimright $folder +] +]
    } else {
        lappend files $word
    }
}
set options [list -top $::env(TOP)]
foreach folder $includes { lappend options -include $folder }
read_rtl {*}$options {*}$files

read_sdc -read_dir /opt/signoff $::env(SDC)

synthesize -stages $out/stages
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_design_area > $out/area.txt
report_checks -path_count 20 -group_path_count 5 > $out/paths.txt
write_netlist $out/$::env(TOP).v
