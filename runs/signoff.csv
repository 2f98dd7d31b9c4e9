name,figure,value
pagg_slice,bench_cycles,2799
pagg_slice,bench_rows_per_cycle,3.573
pagg_slice,bench_steady_end_ns,4424.4
pagg_slice,bench_steady_start_ns,926.9
pagg_slice,cell_area_um2,3281.68
pagg_slice,core_area_um2,5303.48
pagg_slice,die_area_um2,9617.26
pagg_slice,excepted_endpoints,4
pagg_slice,exceptions,5
pagg_slice,hold_slack_ns,0.006238
pagg_slice,max_delays_ns,1.25
pagg_slice,period_ns,1.25
pagg_slice,power_mw,55.5971
pagg_slice,setup_slack_ns,0.155192
pagg_slice,synth_cells,17187
pagg_slice,timed_endpoints,25994
pagg_slice,wire_length_um,194927
