name,figure,value
pe_cluster,bench_line_cycles,160
pe_cluster,bench_send_cycles,5
pe_cluster,cell_area_um2,261621
pe_cluster,core_area_um2,491356
pe_cluster,die_area_um2,499281
pe_cluster,excepted_endpoints,0
pe_cluster,exceptions,4
pe_cluster,hold_slack_ns,0.022719
pe_cluster,period_ns,12.5
pe_cluster,power_mw,21.026
pe_cluster,setup_slack_ns,0.036329
pe_cluster,synth_cells,32203
pe_cluster,timed_endpoints,16988
pe_cluster,wire_length_um,1.10962e+06
