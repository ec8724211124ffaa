name,figure,value
ccpe,bench_bist_cycles,20489
ccpe,bench_cycles,13046
ccpe,bench_dir_cycles_per_lookup,2
ccpe,bench_dir_decision_cycles,7
ccpe,bench_load_use_distance,2
ccpe,bench_rx_cycles_per_flit,1
ccpe,bench_tx_cycles_per_flit,1
ccpe,cell_area_um2,8669.6
ccpe,core_area_um2,42106.5
ccpe,die_area_um2,42106.5
ccpe,excepted_endpoints,32
ccpe,exceptions,7
ccpe,hold_slack_ns,0.005873
ccpe,period_ns,1.176
ccpe,power_mw,39.4852
ccpe,setup_slack_ns,0.116156
ccpe,synth_cells,42198
ccpe,timed_endpoints,90871
ccpe,wire_length_um,746856
ccpe_1ghz,bench_bist_cycles,20489
ccpe_1ghz,bench_cycles,13046
ccpe_1ghz,bench_dir_cycles_per_lookup,2
ccpe_1ghz,bench_dir_decision_cycles,7
ccpe_1ghz,bench_load_use_distance,2
ccpe_1ghz,bench_rx_cycles_per_flit,1
ccpe_1ghz,bench_tx_cycles_per_flit,1
ccpe_1ghz,cell_area_um2,9002.64
ccpe_1ghz,core_area_um2,42106.5
ccpe_1ghz,die_area_um2,42106.5
ccpe_1ghz,excepted_endpoints,32
ccpe_1ghz,exceptions,7
ccpe_1ghz,hold_slack_ns,0.006493
ccpe_1ghz,period_ns,1
ccpe_1ghz,power_mw,46.7875
ccpe_1ghz,setup_slack_ns,0.065861
ccpe_1ghz,synth_cells,42537
ccpe_1ghz,timed_endpoints,90871
ccpe_1ghz,wire_length_um,712135
ccpe_1ghz_eco1,bench_bist_cycles,20489
ccpe_1ghz_eco1,bench_cycles,13041
ccpe_1ghz_eco1,bench_dir_cycles_per_lookup,2
ccpe_1ghz_eco1,bench_dir_decision_cycles,7
ccpe_1ghz_eco1,bench_load_use_distance,2
ccpe_1ghz_eco1,bench_rx_cycles_per_flit,1
ccpe_1ghz_eco1,bench_tx_cycles_per_flit,1
ccpe_1ghz_eco1,cell_area_um2,8091.91
ccpe_1ghz_eco1,core_area_um2,42106.5
ccpe_1ghz_eco1,die_area_um2,42106.5
ccpe_1ghz_eco1,excepted_endpoints,32
ccpe_1ghz_eco1,exceptions,11
ccpe_1ghz_eco1,hold_slack_ns,0.005987
ccpe_1ghz_eco1,period_ns,1
ccpe_1ghz_eco1,power_mw,45.5107
ccpe_1ghz_eco1,setup_slack_ns,0.06269
ccpe_1ghz_eco1,synth_cells,39716
ccpe_1ghz_eco1,timed_endpoints,71693
ccpe_1ghz_eco1,wire_length_um,668379
ccpe_eco1,bench_bist_cycles,20489
ccpe_eco1,bench_cycles,13041
ccpe_eco1,bench_dir_cycles_per_lookup,2
ccpe_eco1,bench_dir_decision_cycles,7
ccpe_eco1,bench_load_use_distance,2
ccpe_eco1,bench_rx_cycles_per_flit,1
ccpe_eco1,bench_tx_cycles_per_flit,1
ccpe_eco1,cell_area_um2,7961.76
ccpe_eco1,core_area_um2,42106.5
ccpe_eco1,die_area_um2,42106.5
ccpe_eco1,excepted_endpoints,32
ccpe_eco1,exceptions,11
ccpe_eco1,hold_slack_ns,0.01031
ccpe_eco1,period_ns,1.176
ccpe_eco1,power_mw,38.9458
ccpe_eco1,setup_slack_ns,0.144168
ccpe_eco1,synth_cells,39145
ccpe_eco1,timed_endpoints,71693
ccpe_eco1,wire_length_um,666901
ccpe_txn32,bench_bist_cycles,20489
ccpe_txn32,bench_cycles,13046
ccpe_txn32,bench_dir_cycles_per_lookup,2
ccpe_txn32,bench_dir_decision_cycles,7
ccpe_txn32,bench_load_use_distance,2
ccpe_txn32,bench_rx_cycles_per_flit,1
ccpe_txn32,bench_tx_cycles_per_flit,1
ccpe_txn32,cell_area_um2,9728.18
ccpe_txn32,core_area_um2,43188.4
ccpe_txn32,die_area_um2,43188.4
ccpe_txn32,excepted_endpoints,32
ccpe_txn32,exceptions,7
ccpe_txn32,hold_slack_ns,0.00737
ccpe_txn32,period_ns,1.176
ccpe_txn32,power_mw,40.071
ccpe_txn32,setup_slack_ns,0.102147
ccpe_txn32,synth_cells,47774
ccpe_txn32,timed_endpoints,100431
ccpe_txn32,wire_length_um,748667
ccpe_txn32_eco2,bench_bist_cycles,20489
ccpe_txn32_eco2,bench_cycles,13041
ccpe_txn32_eco2,bench_dir_cycles_per_lookup,2
ccpe_txn32_eco2,bench_dir_decision_cycles,7
ccpe_txn32_eco2,bench_load_use_distance,2
ccpe_txn32_eco2,bench_rx_cycles_per_flit,1
ccpe_txn32_eco2,bench_tx_cycles_per_flit,1
ccpe_txn32_eco2,cell_area_um2,8661.57
ccpe_txn32_eco2,core_area_um2,43188.4
ccpe_txn32_eco2,die_area_um2,43188.4
ccpe_txn32_eco2,excepted_endpoints,32
ccpe_txn32_eco2,exceptions,11
ccpe_txn32_eco2,hold_slack_ns,0.007388
ccpe_txn32_eco2,period_ns,1.176
ccpe_txn32_eco2,power_mw,39.8446
ccpe_txn32_eco2,setup_slack_ns,0.112449
ccpe_txn32_eco2,synth_cells,43550
ccpe_txn32_eco2,timed_endpoints,76481
ccpe_txn32_eco2,wire_length_um,700887
