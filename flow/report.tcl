source flow/load.tcl

set stage place_detail
if {[info exists ::env(REPORT_STAGE)]} { set stage $::env(REPORT_STAGE) }
open_stage $stage
estimate_parasitics -placement

# worst path of each group that the timing budget names
set groups {
    "cache banks read"            {-from u_mc.u_refcache.g_bank*}
    "cache to lanes"              {-from u_mc.u_refcache.* -to u_mc.g_lane*}
    "engine into transpose banks" {-to u_transpose.g_bank*}
    "transpose banks to engine"   {-from u_transpose.g_bank*}
    "quantizer multipliers"       {-from u_iq.* -to u_iq.*}
    "column engine multiplies"    {-from u_itx_col.* -to u_itx_col.*}
}
set core_ports {cmd_* coef_* pix_* m_axi_*}
set control_ports {s_axil_* irq}
set paths $stage_dir/logs/${stage}_groups.txt
file delete $paths
proc report_group {name ends} {
    set found [find_timing_paths -path_delay max -group_path_count 1 {*}$ends]
    if {![llength $found]} {
        puts [format "group %-28s no path" $name]
        return
    }
    set path [lindex $found 0]
    puts [format "group %-28s %8.1f ps  %s -> %s" $name [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    report_checks -path_delay max -digits 1 {*}$ends >> $::paths
}
foreach {name ends} $groups {
    set objects {}
    foreach {option pattern} $ends {
        lappend objects $option [get_cells $pattern]
    }
    report_group $name $objects
}
report_group "core ports in" [list -from [get_ports -filter "direction == input" $core_ports]]
report_group "core ports out" [list -to [get_ports -filter "direction == output" $core_ports]]
report_group "control ports in" [list -from [get_ports -filter "direction == input" $control_ports]]
report_group "control ports out" [list -to [get_ports -filter "direction == output" $control_ports]]

report_placement
