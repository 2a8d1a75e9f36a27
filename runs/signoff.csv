name,figure,value
rse,bench_event_interval_cycles,360
rse,bench_result_latency_cycles,352
rse,cell_area_um2,319749
rse,core_area_um2,2.50289e+06
rse,die_area_um2,2.5192e+06
rse,excepted_endpoints,1832
rse,exceptions,14
rse,hold_slack_ns,0.095126
rse,max_delays_ns,12.475
rse,period_ns,12.475
rse,power_mw,76.9069
rse,setup_slack_ns,0.973436
rse,synth_cells,35470
rse,timed_endpoints,17838
rse,wire_length_um,1.82889e+06
rse_eco,bench_event_interval_cycles,360
rse_eco,bench_result_latency_cycles,352
rse_eco,cell_area_um2,320905
rse_eco,core_area_um2,2.50289e+06
rse_eco,die_area_um2,2.5192e+06
rse_eco,excepted_endpoints,1832
rse_eco,exceptions,14
rse_eco,hold_slack_ns,0.095058
rse_eco,max_delays_ns,12.475
rse_eco,period_ns,12.475
rse_eco,power_mw,76.9301
rse_eco,setup_slack_ns,0.962444
rse_eco,synth_cells,35407
rse_eco,timed_endpoints,17842
rse_eco,wire_length_um,1.83652e+06
