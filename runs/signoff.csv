name,figure,value
pagg_slice,bench_cycles,2799
pagg_slice,bench_rows_per_cycle,3.573
pagg_slice,bench_steady_end_ns,4424.4
pagg_slice,bench_steady_start_ns,926.9
pagg_slice,cell_area_um2,3139.92
pagg_slice,core_area_um2,5267.02
pagg_slice,die_area_um2,9552.06
pagg_slice,excepted_endpoints,4
pagg_slice,exceptions,4
pagg_slice,hold_slack_ns,0.006737
pagg_slice,max_delays_ns,1.25
pagg_slice,period_ns,1.25
pagg_slice,power_mw,55.4068
pagg_slice,setup_slack_ns,0.120455
pagg_slice,synth_cells,17149
pagg_slice,timed_endpoints,30900
pagg_slice,wire_length_um,190462
pagg_slice_1g,bench_cycles,2743
pagg_slice_1g,bench_rows_per_cycle,3.646
pagg_slice_1g,bench_steady_end_ns,3482.5
pagg_slice_1g,bench_steady_start_ns,740.5
pagg_slice_1g,cell_area_um2,3187.14
pagg_slice_1g,core_area_um2,5267.02
pagg_slice_1g,die_area_um2,9552.06
pagg_slice_1g,excepted_endpoints,4
pagg_slice_1g,exceptions,4
pagg_slice_1g,hold_slack_ns,0.011462
pagg_slice_1g,max_delays_ns,1
pagg_slice_1g,period_ns,1
pagg_slice_1g,power_mw,69.6154
pagg_slice_1g,setup_slack_ns,0.060292
pagg_slice_1g,synth_cells,17149
pagg_slice_1g,timed_endpoints,30900
pagg_slice_1g,wire_length_um,195556
pagg_top,bench_cycles,2799
pagg_top,bench_rows_per_cycle,3.573
pagg_top,bench_steady_end_ns,4424.4
pagg_top,bench_steady_start_ns,926.9
pagg_top,cell_area_um2,6410.74
pagg_top,core_area_um2,8099.6
pagg_top,die_area_um2,60844.7
pagg_top,excepted_endpoints,1285
pagg_top,exceptions,14
pagg_top,hold_slack_ns,0.013323
pagg_top,max_delays_ns,11.25
pagg_top,period_ns,1.25
pagg_top,power_mw,247.174
pagg_top,setup_slack_ns,0.078484
pagg_top,synth_cells,32466
pagg_top,timed_endpoints,54437
pagg_top,wire_length_um,546949
pagg_top_1g,bench_cycles,2743
pagg_top_1g,bench_rows_per_cycle,3.646
pagg_top_1g,bench_steady_end_ns,3482.5
pagg_top_1g,bench_steady_start_ns,740.5
pagg_top_1g,cell_area_um2,6589.27
pagg_top_1g,core_area_um2,8099.6
pagg_top_1g,die_area_um2,60844.7
pagg_top_1g,excepted_endpoints,1285
pagg_top_1g,exceptions,14
pagg_top_1g,hold_slack_ns,0.011473
pagg_top_1g,max_delays_ns,11
pagg_top_1g,period_ns,1
pagg_top_1g,power_mw,310.138
pagg_top_1g,setup_slack_ns,0.011571
pagg_top_1g,synth_cells,32466
pagg_top_1g,timed_endpoints,54437
pagg_top_1g,wire_length_um,556397
pagg_top_eco1,bench_cycles,2799
pagg_top_eco1,bench_rows_per_cycle,3.573
pagg_top_eco1,bench_steady_end_ns,4424.4
pagg_top_eco1,bench_steady_start_ns,926.9
pagg_top_eco1,cell_area_um2,6315.74
pagg_top_eco1,core_area_um2,8379.42
pagg_top_eco1,die_area_um2,61600.5
pagg_top_eco1,excepted_endpoints,1285
pagg_top_eco1,exceptions,14
pagg_top_eco1,hold_slack_ns,0.010942
pagg_top_eco1,max_delays_ns,11.25
pagg_top_eco1,period_ns,1.25
pagg_top_eco1,power_mw,247.245
pagg_top_eco1,setup_slack_ns,0.131383
pagg_top_eco1,synth_cells,32683
pagg_top_eco1,timed_endpoints,54426
pagg_top_eco1,wire_length_um,555141
pagg_top_eco2,bench_cycles,2799
pagg_top_eco2,bench_rows_per_cycle,3.573
pagg_top_eco2,bench_steady_end_ns,4424.4
pagg_top_eco2,bench_steady_start_ns,926.9
pagg_top_eco2,cell_area_um2,6386.39
pagg_top_eco2,core_area_um2,8099.6
pagg_top_eco2,die_area_um2,60844.7
pagg_top_eco2,excepted_endpoints,1285
pagg_top_eco2,exceptions,14
pagg_top_eco2,hold_slack_ns,0.011681
pagg_top_eco2,max_delays_ns,11.25
pagg_top_eco2,period_ns,1.25
pagg_top_eco2,power_mw,246.972
pagg_top_eco2,setup_slack_ns,0.131719
pagg_top_eco2,synth_cells,33480
pagg_top_eco2,timed_endpoints,54429
pagg_top_eco2,wire_length_um,569680
pagg_top_ram64,bench_cycles,2799
pagg_top_ram64,bench_rows_per_cycle,3.573
pagg_top_ram64,bench_steady_end_ns,4424.4
pagg_top_ram64,bench_steady_start_ns,926.9
pagg_top_ram64,cell_area_um2,6251.55
pagg_top_ram64,core_area_um2,7997.07
pagg_top_ram64,die_area_um2,60844.7
pagg_top_ram64,excepted_endpoints,1285
pagg_top_ram64,exceptions,14
pagg_top_ram64,hold_slack_ns,0.012625
pagg_top_ram64,max_delays_ns,11.25
pagg_top_ram64,period_ns,1.25
pagg_top_ram64,power_mw,263.916
pagg_top_ram64,setup_slack_ns,0.096987
pagg_top_ram64,synth_cells,32561
pagg_top_ram64,timed_endpoints,54514
pagg_top_ram64,wire_length_um,542879
