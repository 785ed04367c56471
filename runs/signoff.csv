name,figure,value
vanderhoof_txm,bench_carrier_symbol_cycles,3888
vanderhoof_txm,cell_area_um2,420334
vanderhoof_txm,core_area_um2,6.12441e+06
vanderhoof_txm,die_area_um2,6.20498e+06
vanderhoof_txm,excepted_endpoints,3728
vanderhoof_txm,exceptions,10
vanderhoof_txm,hold_slack_ns,0.101542
vanderhoof_txm,max_delays_ns,30
vanderhoof_txm,period_ns,12.626
vanderhoof_txm,power_mw,59.8611
vanderhoof_txm,setup_slack_ns,0.587104
vanderhoof_txm,synth_cells,30314
vanderhoof_txm,timed_endpoints,31136
vanderhoof_txm,wire_length_um,2.79401e+06
vanderhoof_txm6,bench_carrier_symbol_cycles,3888
vanderhoof_txm6,cell_area_um2,437292
vanderhoof_txm6,core_area_um2,5.56422e+06
vanderhoof_txm6,die_area_um2,5.63391e+06
vanderhoof_txm6,excepted_endpoints,3664
vanderhoof_txm6,exceptions,10
vanderhoof_txm6,hold_slack_ns,0.068413
vanderhoof_txm6,max_delays_ns,30
vanderhoof_txm6,period_ns,12.626
vanderhoof_txm6,power_mw,51.3062
vanderhoof_txm6,setup_slack_ns,0.971359
vanderhoof_txm6,synth_cells,31662
vanderhoof_txm6,timed_endpoints,30767
vanderhoof_txm6,wire_length_um,2.80375e+06
vanderhoof_txm_eco,bench_carrier_symbol_cycles,3888
vanderhoof_txm_eco,cell_area_um2,421208
vanderhoof_txm_eco,core_area_um2,6.12441e+06
vanderhoof_txm_eco,die_area_um2,6.20498e+06
vanderhoof_txm_eco,eco_added_removed_pct,0
vanderhoof_txm_eco,excepted_endpoints,3728
vanderhoof_txm_eco,exceptions,10
vanderhoof_txm_eco,hold_slack_ns,0.100921
vanderhoof_txm_eco,max_delays_ns,30
vanderhoof_txm_eco,period_ns,12.626
vanderhoof_txm_eco,power_mw,60.45
vanderhoof_txm_eco,setup_slack_ns,0.507606
vanderhoof_txm_eco,synth_cells,30314
vanderhoof_txm_eco,timed_endpoints,31136
vanderhoof_txm_eco,wire_length_um,2.79482e+06
vanderhoof_txm_eco2,bench_carrier_symbol_cycles,3888
vanderhoof_txm_eco2,cell_area_um2,440636
vanderhoof_txm_eco2,core_area_um2,6.12441e+06
vanderhoof_txm_eco2,die_area_um2,6.20498e+06
vanderhoof_txm_eco2,eco2_changed_pct,5.85996
vanderhoof_txm_eco2,eco2_moved_beyond_resized,-20
vanderhoof_txm_eco2,excepted_endpoints,3986
vanderhoof_txm_eco2,exceptions,10
vanderhoof_txm_eco2,hold_slack_ns,0.051049
vanderhoof_txm_eco2,max_delays_ns,30
vanderhoof_txm_eco2,period_ns,12.626
vanderhoof_txm_eco2,power_mw,60.866
vanderhoof_txm_eco2,setup_slack_ns,0.51371
vanderhoof_txm_eco2,synth_cells,32622
vanderhoof_txm_eco2,timed_endpoints,32186
vanderhoof_txm_eco2,wire_length_um,2.93094e+06
