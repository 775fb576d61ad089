name,figure,value
crb_slice,bench_cpl_bytes_per_cycle,64
crb_slice,bench_cpl_idle_cycles,0
crb_slice,bench_cycles,110320
crb_slice,bench_latency_cycles,15
crb_slice,bench_power_from_ns,2341.5
crb_slice,bench_power_to_ns,20144.5
crb_slice,bench_rel_bytes_per_cycle,64
crb_slice,cell_area_um2,3925.26
crb_slice,core_area_um2,11523.4
crb_slice,die_area_um2,12011.4
crb_slice,excepted_endpoints,0
crb_slice,exceptions,1
crb_slice,hold_slack_ns,0.008179
crb_slice,period_ns,1
crb_slice,power_mw,37.3124
crb_slice,setup_slack_ns,0.074493
crb_slice,synth_cells,19158
crb_slice,timed_endpoints,28174
crb_slice,wire_length_um,267810
crb_top,bench_cpl_bytes_per_cycle,64
crb_top,bench_cpl_idle_cycles,0
crb_top,bench_cycles,110320
crb_top,bench_latency_cycles,15
crb_top,bench_power_from_ns,2341.5
crb_top,bench_power_to_ns,20144.5
crb_top,bench_read64_cpl_bytes_per_cycle,39.5865
crb_top,bench_read64_rel_bytes_per_cycle,39.2777
crb_top,bench_rel_bytes_per_cycle,64
crb_top,bench_tags_in_flight,256
crb_top,cell_area_um2,12473.1
crb_top,core_area_um2,104908
crb_top,die_area_um2,106385
crb_top,excepted_endpoints,0
crb_top,exceptions,1
crb_top,hold_slack_ns,0.005563
crb_top,period_ns,1
crb_top,power_mw,199.7
crb_top,setup_slack_ns,0.027276
crb_top,synth_cells,52115
crb_top,timed_endpoints,85752
crb_top,wire_length_um,1.14244e+06
