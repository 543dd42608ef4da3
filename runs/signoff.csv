name,figure,value
witten_rpa-base,bench_latency_cycles,14
witten_rpa-base,bench_throughput_gbps,539
witten_rpa-base,cell_area_um2,13198.9
witten_rpa-base,core_area_um2,48066.2
witten_rpa-base,die_area_um2,49979.1
witten_rpa-base,excepted_endpoints,2276
witten_rpa-base,exceptions,20
witten_rpa-base,hold_slack_ns,0.001497
witten_rpa-base,max_delays_ns,13.441
witten_rpa-base,period_ns,0.941
witten_rpa-base,power_mw,176.847
witten_rpa-base,setup_slack_ns,0.005007
witten_rpa-base,synth_cells,73666
witten_rpa-base,timed_endpoints,80154
witten_rpa-base,wire_length_um,1.0891e+06
witten_rpa-storage,bench_latency_cycles,16
witten_rpa-storage,bench_throughput_gbps,539.1
witten_rpa-storage,synth_cells,105595
