name,figure,value
bpa_partition,bench_chirp_cycles,704
bpa_partition,bench_lanes,3
bpa_partition,bench_steady_end_ns,157626
bpa_partition,bench_steady_start_ns,20826
bpa_partition,cell_area_um2,743880
bpa_partition,core_area_um2,2.4277e+06
bpa_partition,die_area_um2,2.4518e+06
bpa_partition,excepted_endpoints,0
bpa_partition,exceptions,6
bpa_partition,hold_slack_ns,0.009344
bpa_partition,period_ns,8.474
bpa_partition,power_mw,71.9117
bpa_partition,setup_slack_ns,0.217652
bpa_partition,synth_cells,29210
bpa_partition,timed_endpoints,38621
bpa_partition,wire_length_um,1.86246e+06
