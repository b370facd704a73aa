name,figure,value
maloja_sync,bench_restart_cycles,13
maloja_sync,bench_symbol_cycles,3
maloja_sync,cell_area_um2,692631
maloja_sync,core_area_um2,2.00818e+06
maloja_sync,die_area_um2,2.07133e+06
maloja_sync,excepted_endpoints,458
maloja_sync,exceptions,10
maloja_sync,hold_slack_ns,0.059012
maloja_sync,max_delays_ns,5
maloja_sync,period_ns,7.407
maloja_sync,power_mw,58.6605
maloja_sync,setup_slack_ns,0.961426
maloja_sync,synth_cells,37397
maloja_sync,timed_endpoints,32683
maloja_sync,wire_length_um,1.81022e+06
