name,figure,value
brioude_cal,bench_cycles,40583
brioude_cal,bench_latency_cycles,6
brioude_cal,bench_search_cycles,5671
brioude_cal,bench_search_end_ns,291842
brioude_cal,bench_search_start_ns,244602
brioude_cal,bench_walk_cycles,506
brioude_cal,bench_walk_end_ns,321271
brioude_cal,bench_walk_start_ns,317056
brioude_cal,cell_area_um2,869437
brioude_cal,core_area_um2,4.49843e+06
brioude_cal,die_area_um2,4.59352e+06
brioude_cal,excepted_endpoints,15574
brioude_cal,exceptions,14
brioude_cal,hold_slack_ns,0.034267
brioude_cal,max_delays_ns,48.33
brioude_cal,period_ns,8.33
brioude_cal,power_mw,144.332
brioude_cal,setup_slack_ns,0.76442
brioude_cal,synth_cells,31432
brioude_cal,timed_endpoints,70371
brioude_cal,wire_length_um,3.80724e+06
brioude_cal_140,bench_cycles,44335
brioude_cal_140,bench_latency_cycles,6
brioude_cal_140,bench_search_cycles,5671
brioude_cal_140,bench_search_end_ns,270335
brioude_cal_140,bench_search_start_ns,229844
brioude_cal_140,bench_walk_cycles,506
brioude_cal_140,bench_walk_end_ns,299159
brioude_cal_140,bench_walk_start_ns,295546
brioude_cal_140,cell_area_um2,854276
brioude_cal_140,core_area_um2,4.49843e+06
brioude_cal_140,die_area_um2,4.59352e+06
brioude_cal_140,excepted_endpoints,15574
brioude_cal_140,exceptions,14
brioude_cal_140,hold_slack_ns,0.060741
brioude_cal_140,max_delays_ns,47.14
brioude_cal_140,period_ns,7.14
brioude_cal_140,power_mw,167.474
brioude_cal_140,setup_slack_ns,0.288841
brioude_cal_140,synth_cells,31802
brioude_cal_140,timed_endpoints,70371
brioude_cal_140,wire_length_um,3.9158e+06
brioude_cal_1_4,bench_cycles,40583
brioude_cal_1_4,bench_latency_cycles,6
brioude_cal_1_4,bench_search_cycles,5671
brioude_cal_1_4,bench_search_end_ns,291842
brioude_cal_1_4,bench_search_start_ns,244602
brioude_cal_1_4,bench_walk_cycles,506
brioude_cal_1_4,bench_walk_end_ns,321271
brioude_cal_1_4,bench_walk_start_ns,317056
brioude_cal_1_4,cell_area_um2,869437
brioude_cal_1_4,core_area_um2,4.49843e+06
brioude_cal_1_4,die_area_um2,4.59352e+06
brioude_cal_1_4,excepted_endpoints,15552
brioude_cal_1_4,exceptions,14
brioude_cal_1_4,hold_slack_ns,0.034268
brioude_cal_1_4,max_delays_ns,48.33
brioude_cal_1_4,period_ns,8.33
brioude_cal_1_4,power_mw,144.333
brioude_cal_1_4,setup_slack_ns,0.76403
brioude_cal_1_4,synth_cells,31441
brioude_cal_1_4,timed_endpoints,70299
brioude_cal_1_4,wire_length_um,3.79902e+06
