name,figure,value
hiz_slice,bench_latency_cycles,8
hiz_slice,bench_tiles_per_cycle,2
hiz_slice,cell_area_um2,4883.1
hiz_slice,core_area_um2,18312.7
hiz_slice,die_area_um2,18312.7
hiz_slice,excepted_endpoints,0
hiz_slice,exceptions,2
hiz_slice,hold_slack_ns,0.010281
hiz_slice,period_ns,1
hiz_slice,power_mw,48.1899
hiz_slice,setup_slack_ns,0.004039
hiz_slice,synth_cells,27123
hiz_slice,timed_endpoints,17698
hiz_slice,wire_length_um,231672
hiz_top,bench_latency_cycles,8
hiz_top,bench_tiles_per_cycle,2
hiz_top,cell_area_um2,6143.43
hiz_top,core_area_um2,195571
hiz_top,die_area_um2,199803
hiz_top,excepted_endpoints,2368
hiz_top,exceptions,14
hiz_top,hold_slack_ns,0.000487
hiz_top,max_delays_ns,1
hiz_top,period_ns,1
hiz_top,power_mw,420.479
hiz_top,setup_slack_ns,0.004809
hiz_top,synth_cells,20614
hiz_top,timed_endpoints,41422
hiz_top,wire_length_um,1.38196e+06
