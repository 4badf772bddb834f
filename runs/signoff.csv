name,figure,value
pimc,bench_latency_cycles,34
pimc,bench_sample_interval_cycles,36
pimc,bench_update_interval_samples,24
pimc,cell_area_um2,13899.9
pimc,core_area_um2,32943.8
pimc,die_area_um2,33735.9
pimc,excepted_endpoints,0
pimc,exceptions,4
pimc,hold_slack_ns,0.007618
pimc,period_ns,0.888889
pimc,power_mw,100.2
pimc,setup_slack_ns,0.023042
pimc,synth_cells,78345
pimc,timed_endpoints,73702
pimc,wire_length_um,692444
