name,figure,value
dbf_partition,bench_band_switch_cycles,303
dbf_partition,bench_beam_samples_per_kcycle,500
dbf_partition,bench_bist_cycles,2644
dbf_partition,bench_workload_end_ns,42127
dbf_partition,bench_workload_start_ns,38024
dbf_partition,cell_area_um2,5557.04
dbf_partition,core_area_um2,14189.9
dbf_partition,die_area_um2,14724
dbf_partition,excepted_endpoints,0
dbf_partition,exceptions,12
dbf_partition,hold_slack_ns,-0.007598
dbf_partition,period_ns,0.94118
dbf_partition,power_mw,47.7888
dbf_partition,setup_slack_ns,-0.00216
dbf_partition,synth_cells,40904
dbf_partition,timed_endpoints,34177
dbf_partition,wire_length_um,161458
