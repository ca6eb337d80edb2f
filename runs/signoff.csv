name,figure,value
acq_lane,bench_hyp_per_cycle,16
acq_lane,bench_readout_cycles,496
acq_lane,bench_search_cycles,15872
acq_lane,bench_search_to_detection_cycles,16973
acq_lane,bench_track_latency,17
acq_lane,cell_area_um2,1415.85
acq_lane,core_area_um2,5630.96
acq_lane,die_area_um2,5973.41
acq_lane,excepted_endpoints,225
acq_lane,exceptions,9
acq_lane,hold_slack_ns,0.009608
acq_lane,max_delays_ns,2.499
acq_lane,period_ns,0.833
acq_lane,power_mw,70.2503
acq_lane,setup_slack_ns,0.035023
acq_lane,synth_cells,8886
acq_lane,timed_endpoints,9608
acq_lane,wire_length_um,86695.3
acq_top,bench_hyp_per_cycle,16
acq_top,bench_readout_cycles,496
acq_top,bench_search_cycles,15872
acq_top,bench_search_to_detection_cycles,16973
acq_top,bench_track_latency,17
acq_top,cell_area_um2,3863.66
acq_top,core_area_um2,95357.9
acq_top,die_area_um2,96908
acq_top,excepted_endpoints,1147
acq_top,exceptions,13
acq_top,hold_slack_ns,0.006106
acq_top,max_delays_ns,7.499
acq_top,period_ns,0.833
acq_top,power_mw,583.531
acq_top,search_work,253952
acq_top,setup_slack_ns,0.052232
acq_top,synth_cells,14249
acq_top,timed_endpoints,26751
acq_top,wire_length_um,302433
acq_top_eco,bench_hyp_per_cycle,16
acq_top_eco,bench_readout_cycles,496
acq_top_eco,bench_search_cycles,15872
acq_top_eco,bench_search_to_detection_cycles,16973
acq_top_eco,bench_track_latency,17
acq_top_eco,cell_area_um2,3909.42
acq_top_eco,core_area_um2,95357.9
acq_top_eco,die_area_um2,96908
acq_top_eco,excepted_endpoints,1183
acq_top_eco,exceptions,13
acq_top_eco,hold_slack_ns,0.006488
acq_top_eco,max_delays_ns,7.499
acq_top_eco,period_ns,0.833
acq_top_eco,power_mw,583.559
acq_top_eco,search_work,253952
acq_top_eco,setup_slack_ns,0.052232
acq_top_eco,synth_cells,14370
acq_top_eco,timed_endpoints,26871
acq_top_eco,wire_length_um,306768
