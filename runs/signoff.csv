name,figure,value
maloja_sync,bench_restart_cycles,12
maloja_sync,bench_symbol_cycles,3
maloja_sync,cell_area_um2,690820
maloja_sync,core_area_um2,1.9698e+06
maloja_sync,die_area_um2,2.03235e+06
maloja_sync,excepted_endpoints,458
maloja_sync,exceptions,10
maloja_sync,hold_slack_ns,0.118952
maloja_sync,max_delays_ns,5
maloja_sync,period_ns,7.407
maloja_sync,power_mw,30.7837
maloja_sync,setup_slack_ns,0.886757
maloja_sync,synth_cells,33742
maloja_sync,timed_endpoints,34687
maloja_sync,wire_length_um,1.84042e+06
