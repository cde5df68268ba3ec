name,figure,value
mbr,bench_cycles_per_mb,147
mbr,bench_lanes,3
mbr,cell_area_um2,15446.9
mbr,core_area_um2,36411.5
mbr,die_area_um2,37247.6
mbr,excepted_endpoints,56
mbr,exceptions,9
mbr,hold_slack_ns,0.009378
mbr,max_delays_ns,1
mbr,mb_cycles_times_lanes,441
mbr,period_ns,1
mbr,power_mw,55.086
mbr,setup_slack_ns,0.028429
mbr,synth_cells,71187
mbr,timed_endpoints,94358
mbr,wire_length_um,524800
