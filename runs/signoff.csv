name,figure,value
srp_cond,bench_bist_cycles,2826
srp_cond,bench_latency_cycles,16463
srp_cond,bench_window_cycles,16384
srp_cond,cell_area_um2,3564.91
srp_cond,core_area_um2,10984.2
srp_cond,die_area_um2,11489.3
srp_cond,excepted_endpoints,0
srp_cond,exceptions,8
srp_cond,hold_slack_ns,0.003669
srp_cond,period_ns,0.889
srp_cond,power_mw,25.435
srp_cond,setup_slack_ns,-0.014233
srp_cond,synth_cells,20994
srp_cond,timed_endpoints,20408
srp_cond,wire_length_um,114980
srp_tile,bench_bist_cycles,2826
srp_tile,bench_latency_cycles,16463
srp_tile,bench_window_cycles,16384
srp_tile,cell_area_um2,6045.44
srp_tile,core_area_um2,12492.1
srp_tile,die_area_um2,13017
srp_tile,excepted_endpoints,44
srp_tile,exceptions,10
srp_tile,hold_slack_ns,0.005248
srp_tile,period_ns,0.889
srp_tile,power_mw,26.9379
srp_tile,setup_slack_ns,0.028424
srp_tile,synth_cells,37316
srp_tile,timed_endpoints,35714
srp_tile,wire_length_um,151010
srp_top,bench_bist_cycles,2826
srp_top,bench_latency_cycles,16463
srp_top,bench_window_cycles,16384
srp_top,cell_area_um2,929.242
srp_top,core_area_um2,78355.7
srp_top,die_area_um2,79701.1
srp_top,excepted_endpoints,6
srp_top,exceptions,11
srp_top,hold_slack_ns,0.004407
srp_top,latency_spread_cycles,0
srp_top,max_delays_ns,0.889
srp_top,period_ns,0.889
srp_top,power_mw,141.01
srp_top,setup_slack_ns,-0.024597
srp_top,synth_cells,5602
srp_top,timed_endpoints,8420
srp_top,wire_length_um,76120.8
