name,figure,value
sarm,bench_trip_latency_cycles,1052
sarm,bench_vop_cycles,1024
sarm,cell_area_um2,2.78068e+06
sarm,core_area_um2,8.4312e+06
sarm,die_area_um2,8.69743e+06
sarm,excepted_endpoints,184
sarm,exceptions,10
sarm,hold_slack_ns,0.078591
sarm,max_delays_ns,8.771
sarm,period_ns,8.771
sarm,power_mw,35.4453
sarm,setup_slack_ns,0.647222
sarm,synth_cells,131556
sarm,timed_endpoints,94495
sarm,wire_length_um,1.00316e+07
