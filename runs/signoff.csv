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
acq_lane_g13,bench_hyp_per_cycle,16
acq_lane_g13,bench_readout_cycles,496
acq_lane_g13,bench_search_cycles,15872
acq_lane_g13,bench_search_to_detection_cycles,16973
acq_lane_g13,bench_track_latency,17
acq_lane_g13,cell_area_um2,1426.49
acq_lane_g13,core_area_um2,5646.13
acq_lane_g13,die_area_um2,5989.17
acq_lane_g13,excepted_endpoints,225
acq_lane_g13,exceptions,9
acq_lane_g13,hold_slack_ns,0.009398
acq_lane_g13,max_delays_ns,2.307
acq_lane_g13,period_ns,0.769
acq_lane_g13,power_mw,75.892
acq_lane_g13,setup_slack_ns,0.014693
acq_lane_g13,synth_cells,8943
acq_lane_g13,timed_endpoints,9608
acq_lane_g13,wire_length_um,82781.7
acq_lane_g13_r11,bench_hyp_per_cycle,16
acq_lane_g13_r11,bench_readout_cycles,496
acq_lane_g13_r11,bench_search_cycles,15872
acq_lane_g13_r11,bench_search_to_detection_cycles,16973
acq_lane_g13_r11,bench_track_latency,17
acq_lane_g13_r11,cell_area_um2,1447.68
acq_lane_g13_r11,core_area_um2,5676.49
acq_lane_g13_r11,die_area_um2,6020.69
acq_lane_g13_r11,excepted_endpoints,192
acq_lane_g13_r11,exceptions,10
acq_lane_g13_r11,hold_slack_ns,0.00903
acq_lane_g13_r11,max_delays_ns,2.707
acq_lane_g13_r11,period_ns,0.769
acq_lane_g13_r11,power_mw,76.0203
acq_lane_g13_r11,setup_slack_ns,0.019645
acq_lane_g13_r11,synth_cells,9056
acq_lane_g13_r11,timed_endpoints,9706
acq_lane_g13_r11,wire_length_um,84022.8
acq_lane_g13_r12,bench_hyp_per_cycle,16
acq_lane_g13_r12,bench_readout_cycles,496
acq_lane_g13_r12,bench_search_cycles,15872
acq_lane_g13_r12,bench_search_to_detection_cycles,16973
acq_lane_g13_r12,bench_track_latency,17
acq_lane_g13_r12,cell_area_um2,1435.61
acq_lane_g13_r12,core_area_um2,5661.31
acq_lane_g13_r12,die_area_um2,6004.93
acq_lane_g13_r12,excepted_endpoints,192
acq_lane_g13_r12,exceptions,10
acq_lane_g13_r12,hold_slack_ns,0.009254
acq_lane_g13_r12,max_delays_ns,2.707
acq_lane_g13_r12,period_ns,0.769
acq_lane_g13_r12,power_mw,75.9413
acq_lane_g13_r12,setup_slack_ns,0.018122
acq_lane_g13_r12,synth_cells,9054
acq_lane_g13_r12,timed_endpoints,9691
acq_lane_g13_r12,wire_length_um,83313.3
acq_lane_g13_r13,bench_hyp_per_cycle,16
acq_lane_g13_r13,bench_readout_cycles,496
acq_lane_g13_r13,bench_search_cycles,15872
acq_lane_g13_r13,bench_search_to_detection_cycles,16973
acq_lane_g13_r13,bench_track_latency,17
acq_lane_g13_r13,cell_area_um2,1435.61
acq_lane_g13_r13,core_area_um2,5661.31
acq_lane_g13_r13,die_area_um2,6004.93
acq_lane_g13_r13,excepted_endpoints,192
acq_lane_g13_r13,exceptions,10
acq_lane_g13_r13,hold_slack_ns,0.009254
acq_lane_g13_r13,max_delays_ns,2.707
acq_lane_g13_r13,period_ns,0.769
acq_lane_g13_r13,power_mw,75.9413
acq_lane_g13_r13,setup_slack_ns,0.018122
acq_lane_g13_r13,synth_cells,9054
acq_lane_g13_r13,timed_endpoints,9691
acq_lane_g13_r13,wire_length_um,83313.3
acq_lane_h8,bench_hyp_per_cycle,8
acq_lane_h8,bench_readout_cycles,496
acq_lane_h8,bench_search_cycles,31744
acq_lane_h8,bench_search_to_detection_cycles,32845
acq_lane_h8,bench_track_latency,17
acq_lane_h8,cell_area_um2,1096.78
acq_lane_h8,core_area_um2,3778.87
acq_lane_h8,die_area_um2,4060.79
acq_lane_h8,excepted_endpoints,225
acq_lane_h8,exceptions,9
acq_lane_h8,hold_slack_ns,0.009379
acq_lane_h8,max_delays_ns,2.499
acq_lane_h8,period_ns,0.833
acq_lane_h8,power_mw,42.4841
acq_lane_h8,setup_slack_ns,0.042273
acq_lane_h8,synth_cells,6659
acq_lane_h8,timed_endpoints,7590
acq_lane_h8,wire_length_um,44087.9
acq_lane_h8_r11,bench_hyp_per_cycle,8
acq_lane_h8_r11,bench_readout_cycles,496
acq_lane_h8_r11,bench_search_cycles,31744
acq_lane_h8_r11,bench_search_to_detection_cycles,32845
acq_lane_h8_r11,bench_track_latency,17
acq_lane_h8_r11,cell_area_um2,1103.3
acq_lane_h8_r11,core_area_um2,3803.57
acq_lane_h8_r11,die_area_um2,4086.66
acq_lane_h8_r11,excepted_endpoints,192
acq_lane_h8_r11,exceptions,10
acq_lane_h8_r11,hold_slack_ns,0.00946
acq_lane_h8_r11,max_delays_ns,2.799
acq_lane_h8_r11,period_ns,0.833
acq_lane_h8_r11,power_mw,42.5338
acq_lane_h8_r11,setup_slack_ns,0.024096
acq_lane_h8_r11,synth_cells,6738
acq_lane_h8_r11,timed_endpoints,7688
acq_lane_h8_r11,wire_length_um,43892.4
acq_lane_h8_r12,bench_hyp_per_cycle,8
acq_lane_h8_r12,bench_readout_cycles,496
acq_lane_h8_r12,bench_search_cycles,31744
acq_lane_h8_r12,bench_search_to_detection_cycles,32845
acq_lane_h8_r12,bench_track_latency,17
acq_lane_h8_r12,cell_area_um2,1101.9
acq_lane_h8_r12,core_area_um2,3803.57
acq_lane_h8_r12,die_area_um2,4086.66
acq_lane_h8_r12,excepted_endpoints,192
acq_lane_h8_r12,exceptions,10
acq_lane_h8_r12,hold_slack_ns,0.00916
acq_lane_h8_r12,max_delays_ns,2.799
acq_lane_h8_r12,period_ns,0.833
acq_lane_h8_r12,power_mw,42.5222
acq_lane_h8_r12,setup_slack_ns,0.025355
acq_lane_h8_r12,synth_cells,6710
acq_lane_h8_r12,timed_endpoints,7673
acq_lane_h8_r12,wire_length_um,43892.2
acq_lane_r12,bench_hyp_per_cycle,16
acq_lane_r12,bench_readout_cycles,496
acq_lane_r12,bench_search_cycles,15872
acq_lane_r12,bench_search_to_detection_cycles,16973
acq_lane_r12,bench_track_latency,17
acq_lane_r12,cell_area_um2,1426.59
acq_lane_r12,core_area_um2,5661.31
acq_lane_r12,die_area_um2,6004.93
acq_lane_r12,excepted_endpoints,192
acq_lane_r12,exceptions,10
acq_lane_r12,hold_slack_ns,0.009432
acq_lane_r12,max_delays_ns,2.799
acq_lane_r12,period_ns,0.833
acq_lane_r12,power_mw,70.3044
acq_lane_r12,setup_slack_ns,0.028655
acq_lane_r12,synth_cells,8959
acq_lane_r12,timed_endpoints,9706
acq_lane_r12,wire_length_um,83508.3
acq_lane_r13,bench_hyp_per_cycle,16
acq_lane_r13,bench_readout_cycles,496
acq_lane_r13,bench_search_cycles,15872
acq_lane_r13,bench_search_to_detection_cycles,16973
acq_lane_r13,bench_track_latency,17
acq_lane_r13,cell_area_um2,1429.39
acq_lane_r13,core_area_um2,5661.31
acq_lane_r13,die_area_um2,6004.93
acq_lane_r13,excepted_endpoints,192
acq_lane_r13,exceptions,10
acq_lane_r13,hold_slack_ns,0.009369
acq_lane_r13,max_delays_ns,2.799
acq_lane_r13,period_ns,0.833
acq_lane_r13,power_mw,70.3163
acq_lane_r13,setup_slack_ns,0.043527
acq_lane_r13,synth_cells,9026
acq_lane_r13,timed_endpoints,9691
acq_lane_r13,wire_length_um,82071.7
acq_lane_r14,bench_hyp_per_cycle,16
acq_lane_r14,bench_readout_cycles,496
acq_lane_r14,bench_search_cycles,15872
acq_lane_r14,bench_search_to_detection_cycles,16973
acq_lane_r14,bench_track_latency,17
acq_lane_r14,cell_area_um2,1429.39
acq_lane_r14,core_area_um2,5661.31
acq_lane_r14,die_area_um2,6004.93
acq_lane_r14,excepted_endpoints,192
acq_lane_r14,exceptions,10
acq_lane_r14,hold_slack_ns,0.009369
acq_lane_r14,max_delays_ns,2.799
acq_lane_r14,period_ns,0.833
acq_lane_r14,power_mw,70.3163
acq_lane_r14,setup_slack_ns,0.043527
acq_lane_r14,synth_cells,9026
acq_lane_r14,timed_endpoints,9691
acq_lane_r14,wire_length_um,82071.7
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
acq_top_g13,bench_hyp_per_cycle,16
acq_top_g13,bench_readout_cycles,496
acq_top_g13,bench_search_cycles,15872
acq_top_g13,bench_search_to_detection_cycles,16973
acq_top_g13,bench_track_latency,17
acq_top_g13,cell_area_um2,3981.27
acq_top_g13,core_area_um2,95648.6
acq_top_g13,die_area_um2,97199.9
acq_top_g13,excepted_endpoints,1183
acq_top_g13,exceptions,13
acq_top_g13,hold_slack_ns,0.009919
acq_top_g13,max_delays_ns,7.307
acq_top_g13,period_ns,0.769
acq_top_g13,power_mw,630.925
acq_top_g13,search_time_ns,12205.6
acq_top_g13,search_work,253952
acq_top_g13,setup_slack_ns,0.038451
acq_top_g13,synth_cells,14622
acq_top_g13,timed_endpoints,26875
acq_top_g13,wire_length_um,309390
acq_top_g13_r11,bench_hyp_per_cycle,16
acq_top_g13_r11,bench_readout_cycles,496
acq_top_g13_r11,bench_search_cycles,15872
acq_top_g13_r11,bench_search_to_detection_cycles,16973
acq_top_g13_r11,bench_track_latency,17
acq_top_g13_r11,cell_area_um2,3951.78
acq_top_g13_r11,core_area_um2,96084.7
acq_top_g13_r11,die_area_um2,97637.7
acq_top_g13_r11,excepted_endpoints,1183
acq_top_g13_r11,exceptions,13
acq_top_g13_r11,hold_slack_ns,0.010019
acq_top_g13_r11,max_delays_ns,7.307
acq_top_g13_r11,period_ns,0.769
acq_top_g13_r11,power_mw,631.335
acq_top_g13_r11,search_time_ns,12205.6
acq_top_g13_r11,search_work,253952
acq_top_g13_r11,setup_slack_ns,-0.02313
acq_top_g13_r11,synth_cells,14461
acq_top_g13_r11,timed_endpoints,26869
acq_top_g13_r11,wire_length_um,302203
acq_top_g13_r12,bench_hyp_per_cycle,16
acq_top_g13_r12,bench_readout_cycles,496
acq_top_g13_r12,bench_search_cycles,15872
acq_top_g13_r12,bench_search_to_detection_cycles,16973
acq_top_g13_r12,bench_track_latency,17
acq_top_g13_r12,cell_area_um2,4014.73
acq_top_g13_r12,core_area_um2,95939.3
acq_top_g13_r12,die_area_um2,97491.8
acq_top_g13_r12,excepted_endpoints,1183
acq_top_g13_r12,exceptions,13
acq_top_g13_r12,hold_slack_ns,0.010182
acq_top_g13_r12,max_delays_ns,7.307
acq_top_g13_r12,period_ns,0.769
acq_top_g13_r12,power_mw,631.602
acq_top_g13_r12,search_time_ns,12205.6
acq_top_g13_r12,search_work,253952
acq_top_g13_r12,setup_slack_ns,0.023316
acq_top_g13_r12,synth_cells,14440
acq_top_g13_r12,timed_endpoints,26875
acq_top_g13_r12,wire_length_um,305897
acq_top_g13_r13,bench_hyp_per_cycle,16
acq_top_g13_r13,bench_readout_cycles,496
acq_top_g13_r13,bench_search_cycles,15872
acq_top_g13_r13,bench_search_to_detection_cycles,16973
acq_top_g13_r13,bench_track_latency,17
acq_top_g13_r13,cell_area_um2,3873.88
acq_top_g13_r13,core_area_um2,95939.3
acq_top_g13_r13,die_area_um2,97491.8
acq_top_g13_r13,excepted_endpoints,1183
acq_top_g13_r13,exceptions,13
acq_top_g13_r13,hold_slack_ns,0.009955
acq_top_g13_r13,max_delays_ns,7.307
acq_top_g13_r13,period_ns,0.769
acq_top_g13_r13,power_mw,630.572
acq_top_g13_r13,search_time_ns,12205.6
acq_top_g13_r13,search_work,253952
acq_top_g13_r13,setup_slack_ns,0.067825
acq_top_g13_r13,synth_cells,14440
acq_top_g13_r13,timed_endpoints,26875
acq_top_g13_r13,wire_length_um,302742
acq_top_h8,bench_hyp_per_cycle,8
acq_top_h8,bench_readout_cycles,496
acq_top_h8,bench_search_cycles,31744
acq_top_h8,bench_search_to_detection_cycles,32845
acq_top_h8,bench_track_latency,17
acq_top_h8,cell_area_um2,3856.93
acq_top_h8,core_area_um2,68159.3
acq_top_h8,die_area_um2,69468.9
acq_top_h8,excepted_endpoints,1183
acq_top_h8,exceptions,13
acq_top_h8,hold_slack_ns,0.011951
acq_top_h8,max_delays_ns,7.499
acq_top_h8,period_ns,0.833
acq_top_h8,power_mw,361.243
acq_top_h8,search_work,253952
acq_top_h8,setup_slack_ns,0.048857
acq_top_h8,synth_cells,14304
acq_top_h8,timed_endpoints,26869
acq_top_h8,wire_length_um,282307
acq_top_h8_r11,bench_hyp_per_cycle,8
acq_top_h8_r11,bench_readout_cycles,496
acq_top_h8_r11,bench_search_cycles,31744
acq_top_h8_r11,bench_search_to_detection_cycles,32845
acq_top_h8_r11,bench_track_latency,17
acq_top_h8_r11,cell_area_um2,3853.68
acq_top_h8_r11,core_area_um2,68527
acq_top_h8_r11,die_area_um2,69838.4
acq_top_h8_r11,excepted_endpoints,1183
acq_top_h8_r11,exceptions,13
acq_top_h8_r11,hold_slack_ns,0.012185
acq_top_h8_r11,max_delays_ns,7.499
acq_top_h8_r11,period_ns,0.833
acq_top_h8_r11,power_mw,361.567
acq_top_h8_r11,search_work,253952
acq_top_h8_r11,setup_slack_ns,0.052535
acq_top_h8_r11,synth_cells,14522
acq_top_h8_r11,timed_endpoints,26869
acq_top_h8_r11,wire_length_um,282983
acq_top_h8_r12,bench_hyp_per_cycle,8
acq_top_h8_r12,bench_readout_cycles,496
acq_top_h8_r12,bench_search_cycles,31744
acq_top_h8_r12,bench_search_to_detection_cycles,32845
acq_top_h8_r12,bench_track_latency,17
acq_top_h8_r12,cell_area_um2,3823.69
acq_top_h8_r12,core_area_um2,68527
acq_top_h8_r12,die_area_um2,69838.4
acq_top_h8_r12,excepted_endpoints,1183
acq_top_h8_r12,exceptions,13
acq_top_h8_r12,hold_slack_ns,0.011217
acq_top_h8_r12,max_delays_ns,7.499
acq_top_h8_r12,period_ns,0.833
acq_top_h8_r12,power_mw,361.524
acq_top_h8_r12,search_work,253952
acq_top_h8_r12,setup_slack_ns,0.048445
acq_top_h8_r12,synth_cells,14447
acq_top_h8_r12,timed_endpoints,26871
acq_top_h8_r12,wire_length_um,288429
acq_top_r12,bench_hyp_per_cycle,16
acq_top_r12,bench_readout_cycles,496
acq_top_r12,bench_search_cycles,15872
acq_top_r12,bench_search_to_detection_cycles,16973
acq_top_r12,bench_track_latency,17
acq_top_r12,cell_area_um2,3832.13
acq_top_r12,core_area_um2,95939.3
acq_top_r12,die_area_um2,97491.8
acq_top_r12,excepted_endpoints,1183
acq_top_r12,exceptions,13
acq_top_r12,hold_slack_ns,0.009557
acq_top_r12,max_delays_ns,7.499
acq_top_r12,period_ns,0.833
acq_top_r12,power_mw,583.585
acq_top_r12,search_work,253952
acq_top_r12,setup_slack_ns,0.072972
acq_top_r12,synth_cells,14399
acq_top_r12,timed_endpoints,26869
acq_top_r12,wire_length_um,301519
acq_top_r13,bench_hyp_per_cycle,16
acq_top_r13,bench_readout_cycles,496
acq_top_r13,bench_search_cycles,15872
acq_top_r13,bench_search_to_detection_cycles,16973
acq_top_r13,bench_track_latency,17
acq_top_r13,cell_area_um2,3959.61
acq_top_r13,core_area_um2,95939.3
acq_top_r13,die_area_um2,97491.8
acq_top_r13,excepted_endpoints,1183
acq_top_r13,exceptions,13
acq_top_r13,hold_slack_ns,0.009756
acq_top_r13,max_delays_ns,7.499
acq_top_r13,period_ns,0.833
acq_top_r13,power_mw,584.08
acq_top_r13,search_work,253952
acq_top_r13,setup_slack_ns,0.008197
acq_top_r13,synth_cells,14449
acq_top_r13,timed_endpoints,26869
acq_top_r13,wire_length_um,302720
acq_top_r14,bench_hyp_per_cycle,16
acq_top_r14,bench_readout_cycles,496
acq_top_r14,bench_search_cycles,15872
acq_top_r14,bench_search_to_detection_cycles,16973
acq_top_r14,bench_track_latency,17
acq_top_r14,cell_area_um2,3912.28
acq_top_r14,core_area_um2,95939.3
acq_top_r14,die_area_um2,97491.8
acq_top_r14,excepted_endpoints,1183
acq_top_r14,exceptions,13
acq_top_r14,hold_slack_ns,0.010059
acq_top_r14,max_delays_ns,7.499
acq_top_r14,period_ns,0.833
acq_top_r14,power_mw,583.795
acq_top_r14,search_work,253952
acq_top_r14,setup_slack_ns,0.028483
acq_top_r14,synth_cells,14449
acq_top_r14,timed_endpoints,26869
acq_top_r14,wire_length_um,302603
