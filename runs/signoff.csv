name,figure,value
mayfly_lane,bench_cycles,8623
mayfly_lane,bench_intersect_results_per_cycle,3.9844
mayfly_lane,bench_lane_peak_end_ns,4027.52
mayfly_lane,bench_lane_peak_start_ns,4014.2
mayfly_lane,bench_peak_end_ns,7639.02
mayfly_lane,bench_peak_start_ns,255.3
mayfly_lane,bench_results_per_cycle,3.9914
mayfly_lane,cell_area_um2,4648.98
mayfly_lane,core_area_um2,17732.9
mayfly_lane,die_area_um2,18335
mayfly_lane,excepted_endpoints,0
mayfly_lane,exceptions,2
mayfly_lane,hold_slack_ns,0.007533
mayfly_lane,period_ns,0.8889
mayfly_lane,power_mw,47.7353
mayfly_lane,setup_slack_ns,0.003641
mayfly_lane,synth_cells,28433
mayfly_lane,timed_endpoints,21668
mayfly_lane,wire_length_um,254259
mayfly_sju,bench_cycles,8623
mayfly_sju,bench_intersect_results_per_cycle,3.9844
mayfly_sju,bench_lane_peak_end_ns,4027.52
mayfly_sju,bench_lane_peak_start_ns,4014.2
mayfly_sju,bench_peak_end_ns,7639.02
mayfly_sju,bench_peak_start_ns,255.3
mayfly_sju,bench_results_per_cycle,3.9914
mayfly_sju,cell_area_um2,10132.4
mayfly_sju,core_area_um2,112545
mayfly_sju,die_area_um2,112788
mayfly_sju,excepted_endpoints,380
mayfly_sju,exceptions,15
mayfly_sju,hold_slack_ns,-0.024203
mayfly_sju,max_delays_ns,0.8889
mayfly_sju,period_ns,0.8889
mayfly_sju,power_mw,269.247
mayfly_sju,setup_slack_ns,-0.150574
mayfly_sju,synth_cells,51130
mayfly_sju,timed_endpoints,55881
mayfly_sju,wire_length_um,1.06995e+06
