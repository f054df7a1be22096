name,figure,value
acm_backend,bench_demap_cycles,1024
acm_backend,bench_frames_lost,0
acm_backend,bench_latency_cycles,33
acm_backend,cell_area_um2,1.03546e+06
acm_backend,core_area_um2,3.61933e+06
acm_backend,die_area_um2,3.70191e+06
acm_backend,excepted_endpoints,2204
acm_backend,exceptions,8
acm_backend,hold_slack_ns,0.177467
acm_backend,max_delays_ns,12.5
acm_backend,period_ns,12.5
acm_backend,power_mw,150.35
acm_backend,setup_slack_ns,0.804816
acm_backend,synth_cells,70810
acm_backend,timed_endpoints,67932
acm_backend,wire_length_um,4.9396e+06
acm_backend_eco,bench_demap_cycles,1024
acm_backend_eco,bench_frames_lost,0
acm_backend_eco,bench_latency_cycles,33
acm_backend_eco,cell_area_um2,1.02522e+06
acm_backend_eco,core_area_um2,3.61933e+06
acm_backend_eco,die_area_um2,3.70191e+06
acm_backend_eco,excepted_endpoints,2204
acm_backend_eco,exceptions,8
acm_backend_eco,hold_slack_ns,0.145575
acm_backend_eco,max_delays_ns,12.5
acm_backend_eco,period_ns,12.5
acm_backend_eco,power_mw,147.932
acm_backend_eco,setup_slack_ns,0.710823
acm_backend_eco,synth_cells,69961
acm_backend_eco,timed_endpoints,67932
acm_backend_eco,wire_length_um,4.77313e+06
