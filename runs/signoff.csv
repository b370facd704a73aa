name,figure,value
maloja_sync,bench_restart_cycles,14
maloja_sync,bench_symbol_cycles,3
maloja_sync,cell_area_um2,696915
maloja_sync,core_area_um2,1.9698e+06
maloja_sync,die_area_um2,2.03235e+06
maloja_sync,excepted_endpoints,458
maloja_sync,exceptions,10
maloja_sync,hold_slack_ns,0.112716
maloja_sync,max_delays_ns,5
maloja_sync,period_ns,6.667
maloja_sync,power_mw,34.2599
maloja_sync,setup_slack_ns,0.541739
maloja_sync,synth_cells,34139
maloja_sync,timed_endpoints,34687
maloja_sync,wire_length_um,1.88475e+06
maloja_sync_eco2,bench_restart_cycles,14
maloja_sync_eco2,bench_symbol_cycles,3
maloja_sync_eco2,cell_area_um2,707591
maloja_sync_eco2,core_area_um2,1.9698e+06
maloja_sync_eco2,die_area_um2,2.03235e+06
maloja_sync_eco2,excepted_endpoints,458
maloja_sync_eco2,exceptions,10
maloja_sync_eco2,hold_slack_ns,0.127098
maloja_sync_eco2,max_delays_ns,5
maloja_sync_eco2,period_ns,6.667
maloja_sync_eco2,power_mw,34.4443
maloja_sync_eco2,setup_slack_ns,0.541384
maloja_sync_eco2,synth_cells,34979
maloja_sync_eco2,timed_endpoints,35013
maloja_sync_eco2,wire_length_um,1.95982e+06
