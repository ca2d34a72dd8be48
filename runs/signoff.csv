name,figure,value
saury_qkd,bench_full_load_end_ns,305466
saury_qkd,bench_full_load_start_ns,215526
saury_qkd,bench_hash_columns,96
saury_qkd,bench_hash_cycles,2886
saury_qkd,bench_hash_output_bits,2048
saury_qkd,bench_recon_cycles,1846
saury_qkd,cell_area_um2,876558
saury_qkd,core_area_um2,3.29205e+06
saury_qkd,die_area_um2,6.42116e+06
saury_qkd,excepted_endpoints,7850
saury_qkd,exceptions,16
saury_qkd,hash_cycles_at_128_columns,2164.5
saury_qkd,hold_slack_ns,0.016189
saury_qkd,max_delays_ns,58.695
saury_qkd,period_ns,8.695
saury_qkd,power_mw,60.7851
saury_qkd,reconciliation_lag_cycles,-1040
saury_qkd,setup_slack_ns,0.661017
saury_qkd,synth_cells,40224
saury_qkd,timed_endpoints,37965
saury_qkd,wire_length_um,3.42219e+06
saury_qkd_eco1,bench_full_load_end_ns,305466
saury_qkd_eco1,bench_full_load_start_ns,215546
saury_qkd_eco1,bench_hash_columns,96
saury_qkd_eco1,bench_hash_cycles,2886
saury_qkd_eco1,bench_hash_output_bits,2048
saury_qkd_eco1,bench_recon_cycles,1844
saury_qkd_eco1,cell_area_um2,898511
saury_qkd_eco1,core_area_um2,3.29205e+06
saury_qkd_eco1,die_area_um2,6.42116e+06
saury_qkd_eco1,excepted_endpoints,7942
saury_qkd_eco1,exceptions,16
saury_qkd_eco1,hash_cycles_at_128_columns,2164.5
saury_qkd_eco1,hold_slack_ns,0.076116
saury_qkd_eco1,max_delays_ns,58.695
saury_qkd_eco1,period_ns,8.695
saury_qkd_eco1,power_mw,61.6175
saury_qkd_eco1,reconciliation_lag_cycles,-1042
saury_qkd_eco1,setup_slack_ns,0.711586
saury_qkd_eco1,synth_cells,42473
saury_qkd_eco1,timed_endpoints,38005
saury_qkd_eco1,wire_length_um,3.53036e+06
