name,figure,value
pimc,bench_latency_cycles,34
pimc,bench_sample_interval_cycles,36
pimc,bench_update_interval_samples,24
pimc,cell_area_um2,13884
pimc,core_area_um2,32943.8
pimc,die_area_um2,33735.9
pimc,excepted_endpoints,0
pimc,exceptions,4
pimc,hold_slack_ns,0.005098
pimc,period_ns,0.888889
pimc,power_mw,86.4596
pimc,setup_slack_ns,0.021564
pimc,standard_cell_power_mw,15.2331
pimc,synth_cells,75329
pimc,timed_endpoints,74052
pimc,wire_length_um,703741
