name,figure,value
vanderhoof_txm,bench_carrier_symbol_cycles,3888
vanderhoof_txm,cell_area_um2,421181
vanderhoof_txm,core_area_um2,6.12441e+06
vanderhoof_txm,die_area_um2,6.20498e+06
vanderhoof_txm,excepted_endpoints,3626
vanderhoof_txm,exceptions,10
vanderhoof_txm,hold_slack_ns,0.116516
vanderhoof_txm,max_delays_ns,30
vanderhoof_txm,period_ns,12.626
vanderhoof_txm,power_mw,60.1185
vanderhoof_txm,setup_slack_ns,0.928013
vanderhoof_txm,synth_cells,30228
vanderhoof_txm,timed_endpoints,30754
vanderhoof_txm,wire_length_um,2.79883e+06
