name,figure,value
rdm,bench_collect_cycles,1904
rdm,cell_area_um2,980776
rdm,core_area_um2,4.60978e+06
rdm,die_area_um2,4.72927e+06
rdm,excepted_endpoints,3046
rdm,exceptions,14
rdm,hold_slack_ns,0.04096
rdm,max_delays_ns,58.695
rdm,period_ns,8.695
rdm,power_mw,32.9991
rdm,setup_slack_ns,0.631535
rdm,synth_cells,34347
rdm,timed_endpoints,47140
rdm,wire_length_um,4.20368e+06
rdm_id,bench_collect_cycles,1904
rdm_id,bench_uci_burst_cycles,3995
rdm_id,cell_area_um2,1.00979e+06
rdm_id,core_area_um2,4.60978e+06
rdm_id,die_area_um2,4.72927e+06
rdm_id,excepted_endpoints,3046
rdm_id,exceptions,14
rdm_id,hold_slack_ns,0.050239
rdm_id,max_delays_ns,58.695
rdm_id,period_ns,8.695
rdm_id,power_mw,33.8471
rdm_id,setup_slack_ns,0.634647
rdm_id,synth_cells,34757
rdm_id,timed_endpoints,47625
rdm_id,wire_length_um,4.30508e+06
rdm_revb,bench_collect_cycles,1904
rdm_revb,bench_uci_burst_cycles,3995
rdm_revb,cell_area_um2,1.02043e+06
rdm_revb,cells_changed_pct,2.60493
rdm_revb,core_area_um2,4.60978e+06
rdm_revb,die_area_um2,4.72927e+06
rdm_revb,excepted_endpoints,3046
rdm_revb,exceptions,14
rdm_revb,hold_slack_ns,0.051742
rdm_revb,max_delays_ns,58.695
rdm_revb,period_ns,8.695
rdm_revb,power_mw,34.0258
rdm_revb,setup_slack_ns,0.662973
rdm_revb,synth_cells,34757
rdm_revb,timed_endpoints,47625
rdm_revb,wire_length_um,4.52346e+06
rdm_revc,bench_collect_cycles,1904
rdm_revc,bench_uci_burst_cycles,3995
rdm_revc,cell_area_um2,1.00378e+06
rdm_revc,core_area_um2,4.56459e+06
rdm_revc,die_area_um2,4.66419e+06
rdm_revc,excepted_endpoints,3046
rdm_revc,exceptions,14
rdm_revc,hold_slack_ns,0.051473
rdm_revc,max_delays_ns,58.695
rdm_revc,period_ns,8.695
rdm_revc,power_mw,18.5249
rdm_revc,setup_slack_ns,0.784769
rdm_revc,synth_cells,34174
rdm_revc,timed_endpoints,48028
rdm_revc,wire_length_um,3.90666e+06
rdm_revc1,bench_collect_cycles,1904
rdm_revc1,bench_uci_burst_cycles,3995
rdm_revc1,cell_area_um2,1.00378e+06
rdm_revc1,core_area_um2,4.56459e+06
rdm_revc1,die_area_um2,4.66419e+06
rdm_revc1,excepted_endpoints,3054
rdm_revc1,exceptions,14
rdm_revc1,hold_slack_ns,0.051482
rdm_revc1,max_delays_ns,58.695
rdm_revc1,period_ns,8.695
rdm_revc1,power_mw,18.5381
rdm_revc1,setup_slack_ns,0.603044
rdm_revc1,synth_cells,34292
rdm_revc1,timed_endpoints,48038
rdm_revc1,wire_length_um,3.90979e+06
rdm_revd,bench_collect_cycles,2324
rdm_revd,bench_uci_burst_cycles,2766
rdm_revd,bench_workload_end_ns,493032
rdm_revd,cell_area_um2,1.00821e+06
rdm_revd,core_area_um2,4.60978e+06
rdm_revd,die_area_um2,4.72927e+06
rdm_revd,excepted_endpoints,3030
rdm_revd,exceptions,14
rdm_revd,hold_slack_ns,0.055085
rdm_revd,max_delays_ns,58.695
rdm_revd,period_ns,8.695
rdm_revd,power_mw,19.1297
rdm_revd,setup_slack_ns,0.736347
rdm_revd,synth_cells,35065
rdm_revd,timed_endpoints,47870
rdm_revd,wire_length_um,4.71422e+06
rdm_revd_fast,bench_collect_cycles,2324
rdm_revd_fast,bench_uci_burst_cycles,2766
rdm_revd_fast,bench_workload_end_ns,461444
rdm_revd_fast,cell_area_um2,1.00821e+06
rdm_revd_fast,core_area_um2,4.60978e+06
rdm_revd_fast,die_area_um2,4.72927e+06
rdm_revd_fast,excepted_endpoints,3030
rdm_revd_fast,exceptions,14
rdm_revd_fast,hold_slack_ns,0.055085
rdm_revd_fast,max_delays_ns,58.138
rdm_revd_fast,period_ns,8.138
rdm_revd_fast,power_mw,20.3741
rdm_revd_fast,setup_slack_ns,0.238262
rdm_revd_fast,synth_cells,35065
rdm_revd_fast,timed_endpoints,47870
rdm_revd_fast,wire_length_um,4.71422e+06
rdm_spares,bench_collect_cycles,1904
rdm_spares,bench_uci_burst_cycles,3995
rdm_spares,cell_area_um2,1.00979e+06
rdm_spares,core_area_um2,4.60978e+06
rdm_spares,die_area_um2,4.72927e+06
rdm_spares,excepted_endpoints,3046
rdm_spares,exceptions,14
rdm_spares,hold_slack_ns,0.050233
rdm_spares,max_delays_ns,58.695
rdm_spares,period_ns,8.695
rdm_spares,power_mw,33.8468
rdm_spares,setup_slack_ns,0.643647
rdm_spares,synth_cells,34732
rdm_spares,timed_endpoints,47625
rdm_spares,wire_length_um,4.30465e+06
rdm_uci,bench_collect_cycles,1904
rdm_uci,bench_uci_burst_cycles,3995
rdm_uci,cell_area_um2,994150
rdm_uci,cells_changed_pct,2.7962
rdm_uci,core_area_um2,4.60978e+06
rdm_uci,die_area_um2,4.72927e+06
rdm_uci,excepted_endpoints,3046
rdm_uci,exceptions,14
rdm_uci,hold_slack_ns,0.050239
rdm_uci,max_delays_ns,58.695
rdm_uci,period_ns,8.695
rdm_uci,power_mw,33.8463
rdm_uci,setup_slack_ns,0.643638
rdm_uci,synth_cells,34732
rdm_uci,timed_endpoints,47625
rdm_uci,wire_length_um,4.30107e+06
