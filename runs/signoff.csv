name,figure,value
pe_tile,bench_cycles,1729
pe_tile,bench_macs_per_cycle,4
pe_tile,cell_area_um2,11930.6
pe_tile,core_area_um2,18731.4
pe_tile,die_area_um2,19028.2
pe_tile,excepted_endpoints,4
pe_tile,exceptions,3
pe_tile,hold_slack_ns,0.000353
pe_tile,period_ns,1.17647
pe_tile,power_mw,15.4637
pe_tile,setup_slack_ns,0.046534
pe_tile,synth_cells,65208
pe_tile,timed_endpoints,64102
pe_tile,wire_length_um,481534
