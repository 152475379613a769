name,figure,value
quarry_slice,bench_drain_page_cycles,16
quarry_slice,bench_page_cycles_128bit,33.12
quarry_slice,bench_page_cycles_32bit,128
quarry_slice,bench_page_cycles_64bit,65
quarry_slice,bench_slice_page_cycles,33.76
quarry_slice,bench_virus_end_ns,1540.5
quarry_slice,bench_virus_start_ns,540.5
quarry_slice,cell_area_um2,4191.52
quarry_slice,core_area_um2,16356.3
quarry_slice,die_area_um2,16634.6
quarry_slice,excepted_endpoints,0
quarry_slice,exceptions,4
quarry_slice,hold_slack_ns,0.005572
quarry_slice,period_ns,1
quarry_slice,power_mw,45.1793
quarry_slice,setup_slack_ns,0.020028
quarry_slice,synth_cells,24879
quarry_slice,timed_endpoints,33936
quarry_slice,wire_length_um,204688
