name,figure,value
channel_estimator,bench_cycles,326729
channel_estimator,bench_first_response_cycles,13557
channel_estimator,bench_virus_end_ns,1.55826e+06
channel_estimator,bench_virus_start_ns,1.49736e+06
channel_estimator,cell_area_um2,630054
channel_estimator,core_area_um2,2.68687e+06
channel_estimator,die_area_um2,5.48496e+06
channel_estimator,excepted_endpoints,6614
channel_estimator,exceptions,114
channel_estimator,hold_slack_ns,0.101606
channel_estimator,max_delays_ns,157.472
channel_estimator,period_ns,8.267
channel_estimator,power_mw,73.2814
channel_estimator,setup_slack_ns,0.08392
channel_estimator,synth_cells,39944
channel_estimator,timed_endpoints,39180
channel_estimator,wire_length_um,2.79106e+06
channel_estimator_eco,bench_cycles,326729
channel_estimator_eco,bench_first_response_cycles,13557
channel_estimator_eco,bench_virus_end_ns,1.55826e+06
channel_estimator_eco,bench_virus_start_ns,1.49736e+06
channel_estimator_eco,cell_area_um2,642049
channel_estimator_eco,core_area_um2,2.68687e+06
channel_estimator_eco,die_area_um2,5.48496e+06
channel_estimator_eco,excepted_endpoints,6880
channel_estimator_eco,exceptions,118
channel_estimator_eco,hold_slack_ns,0.098725
channel_estimator_eco,max_delays_ns,157.472
channel_estimator_eco,period_ns,8.267
channel_estimator_eco,power_mw,73.7543
channel_estimator_eco,setup_slack_ns,0.081023
channel_estimator_eco,synth_cells,40476
channel_estimator_eco,timed_endpoints,39631
channel_estimator_eco,wire_length_um,2.91799e+06
channel_estimator_lp,bench_cycles,326737
channel_estimator_lp,bench_first_response_cycles,13565
channel_estimator_lp,bench_virus_end_ns,1.55826e+06
channel_estimator_lp,bench_virus_start_ns,1.49742e+06
channel_estimator_lp,cell_area_um2,604264
channel_estimator_lp,core_area_um2,2.68687e+06
channel_estimator_lp,die_area_um2,5.48496e+06
channel_estimator_lp,excepted_endpoints,6130
channel_estimator_lp,exceptions,114
channel_estimator_lp,hold_slack_ns,0.070465
channel_estimator_lp,max_delays_ns,157.472
channel_estimator_lp,period_ns,8.267
channel_estimator_lp,power_mw,47.3313
channel_estimator_lp,setup_slack_ns,0.378956
channel_estimator_lp,synth_cells,37799
channel_estimator_lp,timed_endpoints,38647
channel_estimator_lp,wire_length_um,2.76217e+06
