name,figure,value
srp_cond,bench_bist_cycles,2826
srp_cond,bench_lanes,2
srp_cond,bench_latency_cycles,32847
srp_cond,bench_window_cycles,32768
srp_cond,cell_area_um2,3496.33
srp_cond,core_area_um2,11072.6
srp_cond,die_area_um2,11561.4
srp_cond,excepted_endpoints,0
srp_cond,exceptions,8
srp_cond,hold_slack_ns,0.008722
srp_cond,period_ns,0.889
srp_cond,power_mw,24.84
srp_cond,setup_slack_ns,0.014912
srp_cond,synth_cells,21167
srp_cond,timed_endpoints,20414
srp_cond,wire_length_um,133551
srp_tile,bench_bist_cycles,2826
srp_tile,bench_lanes,2
srp_tile,bench_latency_cycles,32847
srp_tile,bench_window_cycles,32768
srp_tile,cell_area_um2,4457.72
srp_tile,core_area_um2,9795.31
srp_tile,die_area_um2,10265.8
srp_tile,excepted_endpoints,44
srp_tile,exceptions,10
srp_tile,hold_slack_ns,0.0086
srp_tile,period_ns,0.889
srp_tile,power_mw,19.494
srp_tile,setup_slack_ns,0.027718
srp_tile,synth_cells,26067
srp_tile,timed_endpoints,33326
srp_tile,wire_length_um,111255
srp_top,bench_bist_cycles,2826
srp_top,bench_lanes,2
srp_top,bench_latency_cycles,32847
srp_top,bench_window_cycles,32768
srp_top,cell_area_um2,953.255
srp_top,core_area_um2,63526.2
srp_top,die_area_beyond_outline_um2,-661.884
srp_top,die_area_um2,64738.1
srp_top,excepted_endpoints,6
srp_top,exceptions,11
srp_top,hold_slack_ns,0.00789
srp_top,latency_beyond_steering_cycles,79
srp_top,latency_spread_cycles,0
srp_top,max_delays_ns,0.889
srp_top,period_ns,0.889
srp_top,power_mw,110.994
srp_top,setup_slack_ns,0.039397
srp_top,synth_cells,5645
srp_top,timed_endpoints,8426
srp_top,window_beyond_steering_cycles,0
srp_top,wire_length_um,85864.3
