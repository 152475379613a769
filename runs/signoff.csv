name,figure,value
quarry_mce,bench_drain_page_cycles,16
quarry_mce,bench_map_forward_window_cycles,6
quarry_mce,bench_notify_window_cycles,6
quarry_mce,bench_page_cycles_128bit,33.12
quarry_mce,bench_page_cycles_32bit,128
quarry_mce,bench_page_cycles_64bit,65
quarry_mce,bench_slice_page_cycles,33.76
quarry_mce,bench_virus_end_ns,1540.5
quarry_mce,bench_virus_start_ns,540.5
quarry_mce,cell_area_um2,5100.54
quarry_mce,core_area_um2,172419
quarry_mce,die_area_um2,173408
quarry_mce,excepted_endpoints,1984
quarry_mce,exceptions,20
quarry_mce,hold_slack_ns,0.003593
quarry_mce,max_delays_ns,11
quarry_mce,period_ns,1
quarry_mce,power_mw,374.799
quarry_mce,setup_slack_ns,0.036535
quarry_mce,synth_cells,21862
quarry_mce,timed_endpoints,45334
quarry_mce,wire_length_um,589455
quarry_slice,bench_drain_page_cycles,16
quarry_slice,bench_map_forward_window_cycles,6
quarry_slice,bench_notify_window_cycles,6
quarry_slice,bench_page_cycles_128bit,33.12
quarry_slice,bench_page_cycles_32bit,128
quarry_slice,bench_page_cycles_64bit,65
quarry_slice,bench_slice_page_cycles,33.76
quarry_slice,bench_virus_end_ns,1540.5
quarry_slice,bench_virus_start_ns,540.5
quarry_slice,cell_area_um2,4195.58
quarry_slice,core_area_um2,14705.6
quarry_slice,die_area_um2,14971.2
quarry_slice,excepted_endpoints,0
quarry_slice,exceptions,4
quarry_slice,hold_slack_ns,0.006502
quarry_slice,period_ns,1
quarry_slice,power_mw,45.3035
quarry_slice,setup_slack_ns,0.016829
quarry_slice,synth_cells,24837
quarry_slice,timed_endpoints,33945
quarry_slice,wire_length_um,215166
