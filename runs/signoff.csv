name,figure,value
pimc,bench_latency_cycles,34
pimc,bench_sample_interval_cycles,36
pimc,bench_update_interval_samples,24
pimc,cell_area_um2,14085.7
pimc,core_area_um2,32943.8
pimc,die_area_um2,33735.9
pimc,excepted_endpoints,0
pimc,exceptions,4
pimc,hold_slack_ns,0.005428
pimc,period_ns,0.888889
pimc,power_mw,86.3305
pimc,setup_slack_ns,0.011754
pimc,standard_cell_power_mw,15.102
pimc,synth_cells,76004
pimc,timed_endpoints,74022
pimc,wire_length_um,703055
pimc_eco,bench_latency_cycles,34
pimc_eco,bench_sample_interval_cycles,36
pimc_eco,bench_update_interval_samples,24
pimc_eco,cell_area_um2,13884
pimc_eco,core_area_um2,32943.8
pimc_eco,die_area_um2,33735.9
pimc_eco,excepted_endpoints,0
pimc_eco,exceptions,4
pimc_eco,hold_slack_ns,0.004645
pimc_eco,period_ns,0.888889
pimc_eco,power_mw,86.46
pimc_eco,setup_slack_ns,0.013568
pimc_eco,standard_cell_power_mw,15.2335
pimc_eco,synth_cells,75329
pimc_eco,timed_endpoints,74054
pimc_eco,wire_length_um,703939
pimc_lanes3,bench_latency_cycles,27
pimc_lanes3,bench_sample_interval_cycles,36
pimc_lanes3,bench_update_interval_samples,9
pimc_lanes3,cell_area_um2,19268.4
pimc_lanes3,core_area_um2,41971.7
pimc_lanes3,die_area_um2,42865.2
pimc_lanes3,excepted_endpoints,0
pimc_lanes3,exceptions,4
pimc_lanes3,hold_slack_ns,0.007928
pimc_lanes3,period_ns,0.888889
pimc_lanes3,power_mw,90.7413
pimc_lanes3,setup_slack_ns,0.014574
pimc_lanes3,standard_cell_power_mw,19.4705
pimc_lanes3,synth_cells,107492
pimc_lanes3,timed_endpoints,93292
pimc_lanes3,wire_length_um,1.03214e+06
