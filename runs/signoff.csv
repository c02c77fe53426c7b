name,figure,value
dbf_partition,bench_band_switch_cycles,303
dbf_partition,bench_beam_samples_per_kcycle,500
dbf_partition,bench_bist_cycles,2632
dbf_partition,bench_broadcast_end_ns,39469
dbf_partition,bench_broadcast_start_ns,39221
dbf_partition,bench_workload_end_ns,42131
dbf_partition,bench_workload_start_ns,38024
dbf_partition,cell_area_um2,8474.95
dbf_partition,core_area_um2,19675.4
dbf_partition,die_area_um2,20301.8
dbf_partition,excepted_endpoints,0
dbf_partition,exceptions,12
dbf_partition,hold_slack_ns,0.010002
dbf_partition,period_ns,0.94118
dbf_partition,power_mw,83.0891
dbf_partition,setup_slack_ns,0.006181
dbf_partition,synth_cells,63983
dbf_partition,timed_endpoints,48697
dbf_partition,wire_length_um,241746
washita_dbf,bench_band_switch_cycles,303
washita_dbf,bench_beam_samples_per_kcycle,500
washita_dbf,bench_bist_cycles,2632
washita_dbf,bench_broadcast_end_ns,39469
washita_dbf,bench_broadcast_start_ns,39221
washita_dbf,bench_workload_end_ns,42131
washita_dbf,bench_workload_start_ns,38024
washita_dbf,cell_area_um2,6983.05
washita_dbf,core_area_um2,115192
washita_dbf,die_area_um2,116694
washita_dbf,excepted_endpoints,1500
washita_dbf,exceptions,12
washita_dbf,hold_slack_ns,0.009164
washita_dbf,max_delays_ns,10.9412
washita_dbf,period_ns,0.94118
washita_dbf,power_mw,385.71
washita_dbf,setup_slack_ns,0.010549
washita_dbf,synth_cells,45310
washita_dbf,timed_endpoints,54796
washita_dbf,wire_length_um,403374
