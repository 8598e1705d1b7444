name,figure,value
pe_array,bench_cycles,1435
pe_array,bench_macs_per_cycle,48
pe_array,bench_window_end_ns,2398.5
pe_array,bench_window_start_ns,1193.7
pe_array,cell_area_um2,1019.01
pe_array,core_area_um2,343521
pe_array,die_area_um2,343521
pe_array,excepted_endpoints,404
pe_array,exceptions,16
pe_array,hold_slack_ns,0.01353
pe_array,max_delays_ns,1
pe_array,period_ns,1.17647
pe_array,power_mw,186.298
pe_array,setup_slack_ns,0.088157
pe_array,synth_cells,3816
pe_array,timed_endpoints,11347
pe_array,wire_length_um,91884.7
pe_tile,bench_cycles,1729
pe_tile,bench_macs_per_cycle,4
pe_tile,cell_area_um2,11417.1
pe_tile,core_area_um2,18731.4
pe_tile,die_area_um2,19028.2
pe_tile,excepted_endpoints,4
pe_tile,exceptions,3
pe_tile,hold_slack_ns,0.009105
pe_tile,period_ns,1.17647
pe_tile,power_mw,14.7172
pe_tile,setup_slack_ns,0.020766
pe_tile,synth_cells,65208
pe_tile,timed_endpoints,64102
pe_tile,wire_length_um,511636
