name,figure,value
vanderhoof_txm,bench_carrier_symbol_cycles,3888
vanderhoof_txm,cell_area_um2,425317
vanderhoof_txm,core_area_um2,6.12441e+06
vanderhoof_txm,die_area_um2,6.20498e+06
vanderhoof_txm,excepted_endpoints,3632
vanderhoof_txm,exceptions,10
vanderhoof_txm,hold_slack_ns,0.130158
vanderhoof_txm,max_delays_ns,30
vanderhoof_txm,period_ns,12.626
vanderhoof_txm,power_mw,59.7159
vanderhoof_txm,setup_slack_ns,1.16724
vanderhoof_txm,synth_cells,30534
vanderhoof_txm,timed_endpoints,31143
vanderhoof_txm,wire_length_um,2.77395e+06
vanderhoof_txm_eco,bench_carrier_symbol_cycles,3888
vanderhoof_txm_eco,cell_area_um2,426349
vanderhoof_txm_eco,core_area_um2,6.12441e+06
vanderhoof_txm_eco,die_area_um2,6.20498e+06
vanderhoof_txm_eco,eco_added_removed_pct,0
vanderhoof_txm_eco,excepted_endpoints,3632
vanderhoof_txm_eco,exceptions,10
vanderhoof_txm_eco,hold_slack_ns,0.134257
vanderhoof_txm_eco,max_delays_ns,30
vanderhoof_txm_eco,period_ns,12.626
vanderhoof_txm_eco,power_mw,60.2828
vanderhoof_txm_eco,setup_slack_ns,1.10759
vanderhoof_txm_eco,synth_cells,30534
vanderhoof_txm_eco,timed_endpoints,31143
vanderhoof_txm_eco,wire_length_um,2.77535e+06
