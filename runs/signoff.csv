name,figure,value
lakebed_det,bench_symbols_per_cycle,1
lakebed_det,bench_window_end_ns,4208.57
lakebed_det,bench_window_start_ns,2985.87
lakebed_det,cell_area_um2,8751.6
lakebed_det,core_area_um2,19998.5
lakebed_det,die_area_um2,21523
lakebed_det,excepted_endpoints,1076
lakebed_det,exceptions,14
lakebed_det,hold_slack_ns,0.009458
lakebed_det,max_delays_ns,1.0666
lakebed_det,period_ns,1.0666
lakebed_det,power_mw,56.2086
lakebed_det,setup_slack_ns,0.009382
lakebed_det,synth_cells,68724
lakebed_det,timed_endpoints,20580
lakebed_det,wire_length_um,485483
