name,figure,value
mbr,bench_cycles_per_mb,147
mbr,bench_lanes,3
mbr,cell_area_um2,15813.2
mbr,core_area_um2,35033.1
mbr,die_area_um2,35853.3
mbr,excepted_endpoints,56
mbr,exceptions,9
mbr,hold_slack_ns,-0.033624
mbr,max_delays_ns,1
mbr,mb_cycles_times_lanes,441
mbr,period_ns,1
mbr,power_mw,116.096
mbr,setup_slack_ns,0.03283
mbr,synth_cells,80805
mbr,timed_endpoints,89776
mbr,wire_length_um,525416
