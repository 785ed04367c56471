name,figure,value
vanderhoof_txm,bench_carrier_symbol_cycles,3888
vanderhoof_txm,cell_area_um2,418789
vanderhoof_txm,core_area_um2,6.12441e+06
vanderhoof_txm,die_area_um2,6.20498e+06
vanderhoof_txm,excepted_endpoints,3552
vanderhoof_txm,exceptions,10
vanderhoof_txm,hold_slack_ns,0.102787
vanderhoof_txm,max_delays_ns,30
vanderhoof_txm,period_ns,12.626
vanderhoof_txm,power_mw,59.0821
vanderhoof_txm,setup_slack_ns,0.72797
vanderhoof_txm,synth_cells,30337
vanderhoof_txm,timed_endpoints,31133
vanderhoof_txm,wire_length_um,2.75423e+06
vanderhoof_txm6,bench_carrier_symbol_cycles,3888
vanderhoof_txm6,cell_area_um2,440509
vanderhoof_txm6,core_area_um2,5.56422e+06
vanderhoof_txm6,die_area_um2,5.63391e+06
vanderhoof_txm6,excepted_endpoints,3502
vanderhoof_txm6,exceptions,10
vanderhoof_txm6,hold_slack_ns,0.094323
vanderhoof_txm6,max_delays_ns,30
vanderhoof_txm6,period_ns,12.626
vanderhoof_txm6,power_mw,51.3419
vanderhoof_txm6,setup_slack_ns,1.15025
vanderhoof_txm6,synth_cells,31550
vanderhoof_txm6,timed_endpoints,30779
vanderhoof_txm6,wire_length_um,2.87488e+06
vanderhoof_txm_eco,bench_carrier_symbol_cycles,3888
vanderhoof_txm_eco,cell_area_um2,419780
vanderhoof_txm_eco,core_area_um2,6.12441e+06
vanderhoof_txm_eco,die_area_um2,6.20498e+06
vanderhoof_txm_eco,eco_added_removed_pct,0
vanderhoof_txm_eco,excepted_endpoints,3552
vanderhoof_txm_eco,exceptions,10
vanderhoof_txm_eco,hold_slack_ns,0.10705
vanderhoof_txm_eco,max_delays_ns,30
vanderhoof_txm_eco,period_ns,12.626
vanderhoof_txm_eco,power_mw,59.6519
vanderhoof_txm_eco,setup_slack_ns,0.597643
vanderhoof_txm_eco,synth_cells,30337
vanderhoof_txm_eco,timed_endpoints,31133
vanderhoof_txm_eco,wire_length_um,2.75191e+06
vanderhoof_txm_eco2,bench_carrier_symbol_cycles,3888
vanderhoof_txm_eco2,cell_area_um2,438217
vanderhoof_txm_eco2,core_area_um2,6.12441e+06
vanderhoof_txm_eco2,die_area_um2,6.20498e+06
vanderhoof_txm_eco2,eco2_changed_pct,5.6491
vanderhoof_txm_eco2,eco2_moved_beyond_resized,-11
vanderhoof_txm_eco2,excepted_endpoints,3810
vanderhoof_txm_eco2,exceptions,10
vanderhoof_txm_eco2,hold_slack_ns,0.071633
vanderhoof_txm_eco2,max_delays_ns,30
vanderhoof_txm_eco2,period_ns,12.626
vanderhoof_txm_eco2,power_mw,59.9325
vanderhoof_txm_eco2,setup_slack_ns,0.616481
vanderhoof_txm_eco2,synth_cells,32488
vanderhoof_txm_eco2,timed_endpoints,32183
vanderhoof_txm_eco2,wire_length_um,2.86825e+06
