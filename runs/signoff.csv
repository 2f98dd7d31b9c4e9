name,figure,value
pagg_slice,bench_cycles,2799
pagg_slice,bench_rows_per_cycle,3.573
pagg_slice,bench_steady_end_ns,4424.4
pagg_slice,bench_steady_start_ns,926.9
pagg_slice,cell_area_um2,3318.01
pagg_slice,core_area_um2,5307.72
pagg_slice,die_area_um2,9621.56
pagg_slice,excepted_endpoints,4
pagg_slice,exceptions,4
pagg_slice,hold_slack_ns,0.008629
pagg_slice,max_delays_ns,1.25
pagg_slice,period_ns,1.25
pagg_slice,power_mw,55.5337
pagg_slice,setup_slack_ns,0.153384
pagg_slice,synth_cells,17187
pagg_slice,timed_endpoints,30900
pagg_slice,wire_length_um,191342
