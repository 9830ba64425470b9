name,figure,value
rdm,bench_collect_cycles,1904
rdm,cell_area_um2,1.01719e+06
rdm,core_area_um2,4.60978e+06
rdm,die_area_um2,4.72927e+06
rdm,excepted_endpoints,3048
rdm,exceptions,14
rdm,hold_slack_ns,0.030451
rdm,max_delays_ns,58.695
rdm,period_ns,8.695
rdm,power_mw,38.8867
rdm,setup_slack_ns,0.249196
rdm,synth_cells,34347
rdm,timed_endpoints,47141
rdm,wire_length_um,3.81435e+06
rdm_revb,bench_collect_cycles,1904
rdm_revb,cell_area_um2,1.02411e+06
rdm_revb,cells_changed_pct,2.03564
rdm_revb,core_area_um2,4.60978e+06
rdm_revb,die_area_um2,4.72927e+06
rdm_revb,excepted_endpoints,3048
rdm_revb,exceptions,14
rdm_revb,hold_slack_ns,0.030435
rdm_revb,max_delays_ns,58.695
rdm_revb,period_ns,8.695
rdm_revb,power_mw,39.022
rdm_revb,setup_slack_ns,0.247595
rdm_revb,synth_cells,34347
rdm_revb,timed_endpoints,47141
rdm_revb,wire_length_um,3.98673e+06
