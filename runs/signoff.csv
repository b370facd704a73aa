name,figure,value
maloja_sync,bench_restart_cycles,14
maloja_sync,bench_symbol_cycles,3
maloja_sync,cell_area_um2,752091
maloja_sync,core_area_um2,1.68957e+06
maloja_sync,die_area_um2,1.74797e+06
maloja_sync,excepted_endpoints,474
maloja_sync,exceptions,10
maloja_sync,hold_slack_ns,0.115145
maloja_sync,max_delays_ns,5
maloja_sync,period_ns,6.667
maloja_sync,power_mw,34.5545
maloja_sync,setup_slack_ns,0.565358
maloja_sync,synth_cells,37214
maloja_sync,timed_endpoints,36039
maloja_sync,wire_length_um,1.92336e+06
