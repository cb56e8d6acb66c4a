name,figure,value
colorado_fei,bench_engines,2
colorado_fei,bench_flagged_interval,272
colorado_fei,bench_miscorrect_interval,465.5
colorado_fei,cell_area_um2,2.5895e+06
colorado_fei,core_area_um2,4.88581e+06
colorado_fei,die_area_um2,4.98325e+06
colorado_fei,excepted_endpoints,3742
colorado_fei,exceptions,14
colorado_fei,hold_slack_ns,0.090131
colorado_fei,max_delays_ns,6.25
colorado_fei,miscorrect_engine_cycles,931
colorado_fei,period_ns,6.25
colorado_fei,power_mw,199.977
colorado_fei,setup_slack_ns,0.556049
colorado_fei,synth_cells,98601
colorado_fei,timed_endpoints,112019
colorado_fei,wire_length_um,5.93801e+06
colorado_fei_eco,bench_engines,2
colorado_fei_eco,bench_flagged_interval,272
colorado_fei_eco,bench_miscorrect_interval,465.5
colorado_fei_eco,cell_area_um2,2.66132e+06
colorado_fei_eco,core_area_um2,4.88581e+06
colorado_fei_eco,die_area_um2,4.98325e+06
colorado_fei_eco,excepted_endpoints,3742
colorado_fei_eco,exceptions,14
colorado_fei_eco,hold_slack_ns,0.09159
colorado_fei_eco,max_delays_ns,6.25
colorado_fei_eco,miscorrect_engine_cycles,931
colorado_fei_eco,period_ns,6.25
colorado_fei_eco,power_mw,204.253
colorado_fei_eco,setup_slack_ns,0.190918
colorado_fei_eco,synth_cells,98601
colorado_fei_eco,timed_endpoints,112019
colorado_fei_eco,wire_length_um,6.19404e+06
colorado_fei_lp,bench_engines,2
colorado_fei_lp,bench_flagged_interval,272
colorado_fei_lp,bench_miscorrect_interval,465.5
colorado_fei_lp,cell_area_um2,2.65785e+06
colorado_fei_lp,core_area_um2,4.88581e+06
colorado_fei_lp,die_area_um2,4.98325e+06
colorado_fei_lp,excepted_endpoints,3862
colorado_fei_lp,exceptions,14
colorado_fei_lp,hold_slack_ns,0.077494
colorado_fei_lp,max_delays_ns,6.25
colorado_fei_lp,miscorrect_engine_cycles,931
colorado_fei_lp,period_ns,6.25
colorado_fei_lp,power_mw,152.267
colorado_fei_lp,setup_slack_ns,0.293233
colorado_fei_lp,synth_cells,97562
colorado_fei_lp,timed_endpoints,112509
colorado_fei_lp,wire_length_um,6.2162e+06
colorado_fei_metal,bench_engines,2
colorado_fei_metal,bench_flagged_interval,272
colorado_fei_metal,bench_miscorrect_interval,465.5
colorado_fei_metal,cell_area_um2,2.66132e+06
colorado_fei_metal,core_area_um2,4.88581e+06
colorado_fei_metal,die_area_um2,4.98325e+06
colorado_fei_metal,excepted_endpoints,3742
colorado_fei_metal,exceptions,14
colorado_fei_metal,hold_slack_ns,0.09159
colorado_fei_metal,max_delays_ns,6.25
colorado_fei_metal,miscorrect_engine_cycles,931
colorado_fei_metal,period_ns,6.25
colorado_fei_metal,power_mw,204.108
colorado_fei_metal,setup_slack_ns,0.190919
colorado_fei_metal,synth_cells,98353
colorado_fei_metal,timed_endpoints,112019
colorado_fei_metal,wire_length_um,6.19445e+06
