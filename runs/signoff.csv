name,figure,value
sarm,bench_trip_latency_cycles,2076
sarm,bench_vop_cycles,2048
sarm,cell_area_um2,2.31153e+06
sarm,core_area_um2,7.73997e+06
sarm,die_area_um2,7.9856e+06
sarm,excepted_endpoints,184
sarm,exceptions,10
sarm,hold_slack_ns,0.081512
sarm,max_delays_ns,8.771
sarm,period_ns,8.771
sarm,power_mw,30.3038
sarm,setup_slack_ns,0.890221
sarm,synth_cells,99534
sarm,timed_endpoints,86863
sarm,wire_length_um,7.96417e+06
sarm-1p1,bench_trip_latency_cycles,2076
sarm-1p1,bench_vop_cycles,2048
sarm-1p1,cell_area_um2,2.3224e+06
sarm-1p1,core_area_um2,7.73997e+06
sarm-1p1,die_area_um2,7.9856e+06
sarm-1p1,excepted_endpoints,184
sarm-1p1,exceptions,10
sarm-1p1,hold_slack_ns,0.081538
sarm-1p1,max_delays_ns,8.771
sarm-1p1,period_ns,8.771
sarm-1p1,power_mw,30.6508
sarm-1p1,setup_slack_ns,0.995914
sarm-1p1,synth_cells,99661
sarm-1p1,timed_endpoints,87294
sarm-1p1,wire_length_um,8.05992e+06
sarm-1p2,bench_trip_latency_cycles,2076
sarm-1p2,bench_vop_cycles,2048
sarm-1p2,cell_area_um2,2.38416e+06
sarm-1p2,core_area_um2,7.73997e+06
sarm-1p2,die_area_um2,7.9856e+06
sarm-1p2,excepted_endpoints,184
sarm-1p2,exceptions,10
sarm-1p2,hold_slack_ns,0.081888
sarm-1p2,max_delays_ns,8.771
sarm-1p2,period_ns,8.771
sarm-1p2,power_mw,30.6614
sarm-1p2,setup_slack_ns,0.982945
sarm-1p2,synth_cells,99661
sarm-1p2,timed_endpoints,87294
sarm-1p2,wire_length_um,8.11125e+06
sarm-1p2p1,bench_trip_latency_cycles,2076
sarm-1p2p1,bench_vop_cycles,2048
sarm-1p2p1,cell_area_um2,2.38416e+06
sarm-1p2p1,core_area_um2,7.73997e+06
sarm-1p2p1,die_area_um2,7.9856e+06
sarm-1p2p1,excepted_endpoints,184
sarm-1p2p1,exceptions,10
sarm-1p2p1,hold_slack_ns,0.081888
sarm-1p2p1,max_delays_ns,8.771
sarm-1p2p1,period_ns,8.771
sarm-1p2p1,power_mw,30.6677
sarm-1p2p1,setup_slack_ns,0.311387
sarm-1p2p1,synth_cells,99917
sarm-1p2p1,timed_endpoints,87299
sarm-1p2p1,wire_length_um,8.11408e+06
sarm-2p0,bench_trip_latency_cycles,2076
sarm-2p0,bench_vop_cycles,2048
sarm-2p0,cell_area_um2,2.43009e+06
sarm-2p0,core_area_um2,7.73997e+06
sarm-2p0,die_area_um2,7.9856e+06
sarm-2p0,excepted_endpoints,184
sarm-2p0,exceptions,10
sarm-2p0,hold_slack_ns,0.076917
sarm-2p0,max_delays_ns,8.771
sarm-2p0,period_ns,8.771
sarm-2p0,power_mw,19.6169
sarm-2p0,setup_slack_ns,0.967852
sarm-2p0,synth_cells,96392
sarm-2p0,timed_endpoints,87470
sarm-2p0,wire_length_um,8.36361e+06
