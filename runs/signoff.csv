name,figure,value
rdm,bench_collect_cycles,1904
rdm,cell_area_um2,1.03222e+06
rdm,core_area_um2,4.60978e+06
rdm,die_area_um2,4.72927e+06
rdm,excepted_endpoints,3046
rdm,exceptions,14
rdm,hold_slack_ns,0.094254
rdm,max_delays_ns,58.695
rdm,period_ns,8.695
rdm,power_mw,39.8848
rdm,setup_slack_ns,0.909425
rdm,synth_cells,34362
rdm,timed_endpoints,47140
rdm,wire_length_um,3.89533e+06
