name,figure,value
dfe_engine,bench_cycles_per_symbol,270
dfe_engine,bench_latency_us,2744.8
dfe_engine,cell_area_um2,511877
dfe_engine,core_area_um2,1.179e+06
dfe_engine,die_area_um2,1.22859e+06
dfe_engine,excepted_endpoints,0
dfe_engine,exceptions,3
dfe_engine,hold_slack_ns,0.114124
dfe_engine,period_ns,10
dfe_engine,power_mw,13.3787
dfe_engine,setup_slack_ns,0.638079
dfe_engine,synth_cells,39271
dfe_engine,timed_endpoints,12625
dfe_engine,wire_length_um,1.37157e+06
dfe_engine_eco,bench_cycles_per_symbol,270
dfe_engine_eco,bench_latency_us,2741
dfe_engine_eco,cell_area_um2,511877
dfe_engine_eco,core_area_um2,1.179e+06
dfe_engine_eco,die_area_um2,1.22859e+06
dfe_engine_eco,excepted_endpoints,0
dfe_engine_eco,exceptions,3
dfe_engine_eco,hold_slack_ns,0.114841
dfe_engine_eco,period_ns,10
dfe_engine_eco,power_mw,13.3788
dfe_engine_eco,setup_slack_ns,0.63779
dfe_engine_eco,synth_cells,39282
dfe_engine_eco,timed_endpoints,12643
dfe_engine_eco,wire_length_um,1.37252e+06
interlocka,bench_cycles_per_symbol,270
interlocka,bench_latency_us,2744.8
interlocka,cell_area_um2,196498
interlocka,core_area_um2,7.36829e+06
interlocka,die_area_um2,1.1813e+07
interlocka,excepted_endpoints,646
interlocka,exceptions,13
interlocka,hold_slack_ns,0.068803
interlocka,max_delays_ns,10
interlocka,multicycles,6
interlocka,period_ns,10
interlocka,power_mw,41.3115
interlocka,setup_slack_ns,1.17104
interlocka,synth_cells,6009
interlocka,timed_endpoints,7502
interlocka,wire_length_um,1.12556e+06
interlocka_eco,bench_cycles_per_symbol,270
interlocka_eco,bench_latency_us,2741
interlocka_eco,cell_area_um2,196498
interlocka_eco,core_area_um2,7.36829e+06
interlocka_eco,die_area_um2,1.1813e+07
interlocka_eco,excepted_endpoints,646
interlocka_eco,exceptions,13
interlocka_eco,hold_slack_ns,0.068844
interlocka_eco,max_delays_ns,10
interlocka_eco,multicycles,6
interlocka_eco,period_ns,10
interlocka_eco,power_mw,41.3161
interlocka_eco,setup_slack_ns,1.17085
interlocka_eco,synth_cells,6019
interlocka_eco,timed_endpoints,7513
interlocka_eco,wire_length_um,1.1321e+06
