name,figure,value
witten_rpa-base,bench_latency_cycles,14
witten_rpa-base,bench_throughput_gbps,539
witten_rpa-base,cell_area_um2,13327.9
witten_rpa-base,core_area_um2,48066.2
witten_rpa-base,die_area_um2,49979.1
witten_rpa-base,excepted_endpoints,2210
witten_rpa-base,exceptions,20
witten_rpa-base,hold_slack_ns,0.008685
witten_rpa-base,max_delays_ns,13.441
witten_rpa-base,period_ns,0.941
witten_rpa-base,power_mw,177.507
witten_rpa-base,setup_slack_ns,0.011412
witten_rpa-base,synth_cells,73659
witten_rpa-base,timed_endpoints,80218
witten_rpa-base,wire_length_um,1.11494e+06
witten_rpa-storage,bench_latency_cycles,16
witten_rpa-storage,bench_throughput_gbps,539.1
witten_rpa-storage,synth_cells,106036
