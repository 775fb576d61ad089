name,figure,value
crb_slice,bench_cpl_bytes_per_cycle,58.9539
crb_slice,bench_cpl_idle_cycles,1524
crb_slice,bench_cycles,119778
crb_slice,bench_latency_cycles,15
crb_slice,bench_power_from_ns,2462.5
crb_slice,bench_power_to_ns,21800.5
crb_slice,bench_rel_bytes_per_cycle,58.9109
crb_slice,cell_area_um2,3925.26
crb_slice,core_area_um2,11523.4
crb_slice,die_area_um2,12011.4
crb_slice,excepted_endpoints,0
crb_slice,exceptions,1
crb_slice,hold_slack_ns,0.008179
crb_slice,period_ns,1
crb_slice,power_mw,36.1221
crb_slice,setup_slack_ns,0.074493
crb_slice,synth_cells,19158
crb_slice,timed_endpoints,28174
crb_slice,wire_length_um,267810
crb_top,bench_cpl_bytes_per_cycle,58.9539
crb_top,bench_cpl_idle_cycles,1524
crb_top,bench_cycles,119778
crb_top,bench_latency_cycles,15
crb_top,bench_power_from_ns,2462.5
crb_top,bench_power_to_ns,21800.5
crb_top,bench_read64_cpl_bytes_per_cycle,39.5865
crb_top,bench_read64_rel_bytes_per_cycle,39.2777
crb_top,bench_rel_bytes_per_cycle,58.9109
crb_top,bench_tags_in_flight,256
crb_top,cell_area_um2,12787.4
crb_top,core_area_um2,104908
crb_top,die_area_um2,106385
crb_top,excepted_endpoints,0
crb_top,exceptions,1
crb_top,hold_slack_ns,0.006123
crb_top,period_ns,1
crb_top,power_mw,192.763
crb_top,setup_slack_ns,0.018397
crb_top,synth_cells,53373
crb_top,timed_endpoints,85808
crb_top,wire_length_um,1.17049e+06
