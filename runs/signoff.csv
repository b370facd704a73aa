name,figure,value
maloja_sync,bench_restart_cycles,14
maloja_sync,bench_symbol_cycles,3
maloja_sync,cell_area_um2,777060
maloja_sync,core_area_um2,1.68957e+06
maloja_sync,die_area_um2,1.74797e+06
maloja_sync,excepted_endpoints,474
maloja_sync,exceptions,10
maloja_sync,hold_slack_ns,0.110716
maloja_sync,max_delays_ns,5
maloja_sync,period_ns,6.667
maloja_sync,power_mw,34.9106
maloja_sync,setup_slack_ns,0.497359
maloja_sync,synth_cells,39177
maloja_sync,timed_endpoints,36699
maloja_sync,wire_length_um,1.95658e+06
