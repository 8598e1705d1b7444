name,figure,value
pe_array,bench_cycles,1435
pe_array,bench_macs_per_cycle,48
pe_array,bench_window_end_ns,2410.2
pe_array,bench_window_start_ns,1205.5
pe_array,cell_area_um2,1061.58
pe_array,core_area_um2,343012
pe_array,die_area_um2,343012
pe_array,excepted_endpoints,406
pe_array,exceptions,16
pe_array,hold_slack_ns,0.022098
pe_array,max_delays_ns,1
pe_array,period_ns,1.17647
pe_array,power_mw,178.136
pe_array,setup_slack_ns,0.116026
pe_array,synth_cells,3805
pe_array,timed_endpoints,11362
pe_array,wire_length_um,91444.1
pe_tile,bench_cycles,1729
pe_tile,bench_macs_per_cycle,4
pe_tile,cell_area_um2,11417.9
pe_tile,core_area_um2,18694.5
pe_tile,die_area_um2,18991
pe_tile,excepted_endpoints,4
pe_tile,exceptions,3
pe_tile,hold_slack_ns,0.009006
pe_tile,period_ns,1.17647
pe_tile,power_mw,14.7151
pe_tile,setup_slack_ns,0.021514
pe_tile,synth_cells,65011
pe_tile,timed_endpoints,64054
pe_tile,wire_length_um,508338
