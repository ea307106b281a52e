name,figure,value
baeza_bpa,bench_chirp_cycles,704
baeza_bpa,bench_lanes,3
baeza_bpa,bench_peak_end_ns,88058
baeza_bpa,bench_peak_start_ns,86989
baeza_bpa,bench_steady_end_ns,158306
baeza_bpa,bench_steady_start_ns,21506
baeza_bpa,cell_area_um2,407661
baeza_bpa,core_area_um2,1.39007e+07
baeza_bpa,die_area_um2,1.39353e+07
baeza_bpa,excepted_endpoints,368
baeza_bpa,exceptions,21
baeza_bpa,hold_slack_ns,0.040967
baeza_bpa,max_delays_ns,8
baeza_bpa,period_ns,8.474
baeza_bpa,power_mw,379.907
baeza_bpa,setup_slack_ns,0.114884
baeza_bpa,sustained_update_pct,96.9697
baeza_bpa,synth_cells,16048
baeza_bpa,timed_endpoints,21789
baeza_bpa,wire_length_um,2.49105e+06
bpa_partition,bench_chirp_cycles,704
bpa_partition,bench_lanes,3
bpa_partition,bench_peak_end_ns,88058
bpa_partition,bench_peak_start_ns,86989
bpa_partition,bench_steady_end_ns,158306
bpa_partition,bench_steady_start_ns,21506
bpa_partition,cell_area_um2,752170
bpa_partition,core_area_um2,2.4277e+06
bpa_partition,die_area_um2,2.4518e+06
bpa_partition,excepted_endpoints,0
bpa_partition,exceptions,6
bpa_partition,hold_slack_ns,0.103153
bpa_partition,period_ns,8.474
bpa_partition,power_mw,84.121
bpa_partition,setup_slack_ns,0.193464
bpa_partition,synth_cells,29210
bpa_partition,timed_endpoints,38621
bpa_partition,wire_length_um,1.87513e+06
