name,figure,value
maloja_sync,bench_restart_cycles,12
maloja_sync,bench_symbol_cycles,3
maloja_sync,cell_area_um2,691083
maloja_sync,core_area_um2,1.9698e+06
maloja_sync,die_area_um2,2.03235e+06
maloja_sync,excepted_endpoints,458
maloja_sync,exceptions,10
maloja_sync,hold_slack_ns,0.111436
maloja_sync,max_delays_ns,5
maloja_sync,period_ns,7.407
maloja_sync,power_mw,46.6547
maloja_sync,setup_slack_ns,1.00678
maloja_sync,synth_cells,33618
maloja_sync,timed_endpoints,34571
maloja_sync,wire_length_um,1.82083e+06
maloja_sync_eco1,bench_restart_cycles,12
maloja_sync_eco1,bench_symbol_cycles,3
maloja_sync_eco1,cell_area_um2,691100
maloja_sync_eco1,core_area_um2,1.9698e+06
maloja_sync_eco1,die_area_um2,2.03235e+06
maloja_sync_eco1,excepted_endpoints,458
maloja_sync_eco1,exceptions,10
maloja_sync_eco1,hold_slack_ns,0.111436
maloja_sync_eco1,max_delays_ns,5
maloja_sync_eco1,period_ns,7.407
maloja_sync_eco1,power_mw,46.6547
maloja_sync_eco1,setup_slack_ns,1.00678
maloja_sync_eco1,synth_cells,33618
maloja_sync_eco1,timed_endpoints,34571
maloja_sync_eco1,wire_length_um,1.82084e+06
