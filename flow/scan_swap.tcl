source flow/load.tcl

open_stage floorplan
run_hook scan_swap

# scan twins
# ASAP7's scan flop SDFH has only QN, as DFFHQN has, so the swap keeps every net and its polarity.
# SI stays open until the chains are stitched by location after the first global placement.
set db [ord::get_db]
set enable [[block] findNet $scan_enable]
if {$enable eq "NULL"} {
    error "scan: no net $scan_enable"
}

set swapped 0
set kept {}
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {![regexp {^(DFF|SDF)} [$master getName]]} continue
    set name [$inst getName]
    set kept_out 0
    foreach pattern $scan_keep_out {
        if {[string match $pattern $name]} { set kept_out 1 }
    }
    if {$kept_out} {
        lappend kept $name
        continue
    }
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(R|L|SL)$} [$master getName] -> drive flavour]} {
        error "scan: $name is a [$master getName], which has no scan twin"
    }
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    if {$twin eq "NULL"} {
        error "scan: no SDFHx${drive}_ASAP7_75t_$flavour for $name"
    }

    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set scan [odb::dbInst_create [block] $twin ${name}_scan]
    odb::dbInst_destroy $inst
    $scan rename $name
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
    }
    [$scan findITerm SE] connect $enable
    incr swapped
}

if {[llength $kept] != 4} {
    error "scan: [llength $kept] flops kept off the chains, not the four synchronizer stages: $kept"
}
report_figure scan_flops $swapped
report_figure kept_off_chains [join $kept " "]

save_stage scan_swap
