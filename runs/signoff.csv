name,figure,value
pbs,bench_busy_end_ns,5046.8
pbs,bench_busy_start_ns,4232.8
pbs,bench_cycles,5600
pbs,bench_idle_end_ns,3256
pbs,bench_idle_start_ns,2442
pbs,bench_samples_per_cycle,2
pbs,cell_area_um2,7368.98
pbs,core_area_um2,20294.6
pbs,die_area_um2,20946.5
pbs,die_aspect,1.58872
pbs,excepted_endpoints,16
pbs,exceptions,8
pbs,hold_slack_ns,0.004768
pbs,max_delays_ns,10.8138
pbs,period_ns,0.8138
pbs,power_mw,186.05
pbs,setup_slack_ns,0.000968
pbs,synth_cells,52330
pbs,timed_endpoints,25762
pbs,wire_length_um,334858
pbs_3pass,bench_busy_end_ns,5046.8
pbs_3pass,bench_busy_start_ns,4232.8
pbs_3pass,bench_cycles,5600
pbs_3pass,bench_idle_end_ns,3256
pbs_3pass,bench_idle_start_ns,2442
pbs_3pass,bench_samples_per_cycle,2
pbs_3pass,cell_area_um2,8253.59
pbs_3pass,core_area_um2,23527.8
pbs_3pass,die_area_um2,24233.8
pbs_3pass,die_aspect,1.58951
pbs_3pass,excepted_endpoints,16
pbs_3pass,exceptions,8
pbs_3pass,hold_slack_ns,0.003735
pbs_3pass,max_delays_ns,10.8138
pbs_3pass,period_ns,0.8138
pbs_3pass,power_mw,226.69
pbs_3pass,setup_slack_ns,0.004793
pbs_3pass,synth_cells,58375
pbs_3pass,timed_endpoints,30202
pbs_3pass,wire_length_um,366502
pbs_clip_count,bench_busy_end_ns,5046.8
pbs_clip_count,bench_busy_start_ns,4232.8
pbs_clip_count,bench_cycles,5600
pbs_clip_count,bench_idle_end_ns,3256
pbs_clip_count,bench_idle_start_ns,2442
pbs_clip_count,bench_samples_per_cycle,2
pbs_clip_count,cell_area_um2,7409.32
pbs_clip_count,core_area_um2,20294.6
pbs_clip_count,die_area_um2,20946.5
pbs_clip_count,die_aspect,1.58872
pbs_clip_count,excepted_endpoints,16
pbs_clip_count,exceptions,8
pbs_clip_count,hold_slack_ns,0.005012
pbs_clip_count,max_delays_ns,10.8138
pbs_clip_count,period_ns,0.8138
pbs_clip_count,power_mw,186.152
pbs_clip_count,setup_slack_ns,0.001012
pbs_clip_count,synth_cells,52789
pbs_clip_count,timed_endpoints,25930
pbs_clip_count,wire_length_um,344077
