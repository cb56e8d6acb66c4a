name,figure,value
colorado_fei,bench_engines,2
colorado_fei,bench_flagged_interval,272
colorado_fei,bench_miscorrect_interval,465.5
colorado_fei,cell_area_um2,2.61147e+06
colorado_fei,core_area_um2,4.88581e+06
colorado_fei,die_area_um2,4.98325e+06
colorado_fei,excepted_endpoints,3746
colorado_fei,exceptions,14
colorado_fei,hold_slack_ns,0.100677
colorado_fei,max_delays_ns,6.25
colorado_fei,miscorrect_engine_cycles,931
colorado_fei,period_ns,6.25
colorado_fei,power_mw,205.344
colorado_fei,setup_slack_ns,-0.148175
colorado_fei,synth_cells,98300
colorado_fei,timed_endpoints,111893
colorado_fei,wire_length_um,6.83382e+06
