name,figure,value
mbr,bench_cycles_per_mb,147
mbr,bench_lanes,3
mbr,cell_area_um2,15018.3
mbr,core_area_um2,34047.2
mbr,die_area_um2,34855.8
mbr,excepted_endpoints,56
mbr,exceptions,9
mbr,hold_slack_ns,0.01227
mbr,max_delays_ns,1
mbr,mb_cycles_times_lanes,441
mbr,period_ns,1
mbr,power_mw,54.9827
mbr,setup_slack_ns,0.033955
mbr,synth_cells,71187
mbr,timed_endpoints,94358
mbr,wire_length_um,509694
mbr_eco1,bench_cycles_per_mb,147
mbr_eco1,bench_lanes,3
mbr_eco1,cell_area_um2,15018.8
mbr_eco1,core_area_um2,34047.2
mbr_eco1,die_area_um2,34855.8
mbr_eco1,excepted_endpoints,56
mbr_eco1,exceptions,9
mbr_eco1,hold_slack_ns,0.011333
mbr_eco1,max_delays_ns,1
mbr_eco1,mb_cycles_times_lanes,441
mbr_eco1,period_ns,1
mbr_eco1,power_mw,55.0042
mbr_eco1,setup_slack_ns,0.012046
mbr_eco1,synth_cells,71187
mbr_eco1,timed_endpoints,94358
mbr_eco1,wire_length_um,509710
mbr_eco2,bench_cycles_per_mb,147
mbr_eco2,bench_lanes,3
mbr_eco2,cell_area_um2,15020.2
mbr_eco2,core_area_um2,34047.2
mbr_eco2,die_area_um2,34855.8
mbr_eco2,excepted_endpoints,56
mbr_eco2,exceptions,9
mbr_eco2,hold_slack_ns,0.011333
mbr_eco2,max_delays_ns,1
mbr_eco2,mb_cycles_times_lanes,441
mbr_eco2,period_ns,1
mbr_eco2,power_mw,55.006
mbr_eco2,setup_slack_ns,0.012378
mbr_eco2,synth_cells,71202
mbr_eco2,timed_endpoints,94358
mbr_eco2,wire_length_um,510001
