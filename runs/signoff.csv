name,figure,value
mxu_cluster,bench_dense_one_group_cycles,34.3
mxu_cluster,bench_dense_three_group_cycles,33.4
mxu_cluster,bench_fresh_group_cycles,79.4
mxu_cluster,bench_group_cycles,32.9
mxu_cluster,cell_area_um2,4892.16
mxu_cluster,core_area_um2,117294
mxu_cluster,die_area_um2,120307
mxu_cluster,excepted_endpoints,308
mxu_cluster,exceptions,14
mxu_cluster,hold_slack_ns,0.016321
mxu_cluster,max_delays_ns,9.164
mxu_cluster,period_ns,0.888
mxu_cluster,power_mw,192.747
mxu_cluster,setup_slack_ns,0.016616
mxu_cluster,synth_cells,22611
mxu_cluster,timed_endpoints,24106
mxu_cluster,wire_length_um,559242
mxu_tile,bench_dense_one_group_cycles,34.3
mxu_tile,bench_dense_three_group_cycles,33.4
mxu_tile,bench_fresh_group_cycles,79.4
mxu_tile,bench_group_cycles,32.9
mxu_tile,cell_area_um2,6209.37
mxu_tile,core_area_um2,18582.1
mxu_tile,die_area_um2,19849.9
mxu_tile,excepted_endpoints,0
mxu_tile,exceptions,3
mxu_tile,hold_slack_ns,0.010241
mxu_tile,period_ns,0.888
mxu_tile,power_mw,36.2138
mxu_tile,setup_slack_ns,0.008117
mxu_tile,synth_cells,39064
mxu_tile,timed_endpoints,27115
mxu_tile,wire_length_um,311189
