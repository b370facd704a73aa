name,figure,value
maloja_sync,bench_restart_cycles,14
maloja_sync,bench_symbol_cycles,3
maloja_sync,cell_area_um2,775847
maloja_sync,core_area_um2,1.68957e+06
maloja_sync,die_area_um2,1.74797e+06
maloja_sync,excepted_endpoints,474
maloja_sync,exceptions,10
maloja_sync,hold_slack_ns,0.110633
maloja_sync,max_delays_ns,5
maloja_sync,period_ns,6.667
maloja_sync,power_mw,35.1202
maloja_sync,setup_slack_ns,0.582681
maloja_sync,synth_cells,39046
maloja_sync,timed_endpoints,36699
maloja_sync,wire_length_um,1.99045e+06
