name,figure,value
damodar_acr,bench_cycles,7595
damodar_acr,bench_event_rate_pct,100
damodar_acr,bench_read_latency_cycles,5
damodar_acr,bench_read_rate_pct,100
damodar_acr,cell_area_um2,1.24895e+06
damodar_acr,core_area_um2,6.20495e+06
damodar_acr,die_area_um2,6.51869e+06
damodar_acr,excepted_endpoints,13292
damodar_acr,exceptions,8
damodar_acr,hold_slack_ns,0.077136
damodar_acr,max_delays_ns,8
damodar_acr,period_ns,9.009
damodar_acr,power_mw,36.8752
damodar_acr,setup_slack_ns,0.166559
damodar_acr,synth_cells,51371
damodar_acr,timed_endpoints,54580
damodar_acr,wire_length_um,8.64562e+06
damodar_acr_115,bench_cycles,7595
damodar_acr_115,bench_event_rate_pct,100
damodar_acr_115,bench_read_latency_cycles,5
damodar_acr_115,bench_read_rate_pct,100
damodar_acr_115,cell_area_um2,1.24954e+06
damodar_acr_115,core_area_um2,6.20495e+06
damodar_acr_115,die_area_um2,6.51869e+06
damodar_acr_115,excepted_endpoints,13292
damodar_acr_115,exceptions,8
damodar_acr_115,hold_slack_ns,0.084407
damodar_acr_115,max_delays_ns,8
damodar_acr_115,period_ns,8.695
damodar_acr_115,power_mw,38.104
damodar_acr_115,setup_slack_ns,0.067305
damodar_acr_115,synth_cells,51371
damodar_acr_115,timed_endpoints,54580
damodar_acr_115,wire_length_um,8.64122e+06
damodar_acr_b,bench_cycles,7595
damodar_acr_b,bench_event_rate_pct,100
damodar_acr_b,bench_read_latency_cycles,5
damodar_acr_b,bench_read_rate_pct,100
damodar_acr_b,bench_tracking_offset_0_last_ppm,-5.603
damodar_acr_b,bench_tracking_offset_0_mean_ppm,4.94
damodar_acr_b,bench_tracking_offset_0_words,3999
damodar_acr_b,bench_tracking_offset_minus50_last_ppm,-8.404
damodar_acr_b,bench_tracking_offset_minus50_mean_ppm,-13.962
damodar_acr_b,bench_tracking_offset_minus50_words,3992
damodar_acr_b,bench_tracking_offset_minus5_last_ppm,0.298
damodar_acr_b,bench_tracking_offset_minus5_mean_ppm,11.184
damodar_acr_b,bench_tracking_offset_minus5_words,3997
damodar_acr_b,bench_tracking_offset_plus50_last_ppm,-23.782
damodar_acr_b,bench_tracking_offset_plus50_mean_ppm,-12.827
damodar_acr_b,bench_tracking_offset_plus50_words,3996
damodar_acr_b,bench_tracking_offset_plus5_last_ppm,-20.981
damodar_acr_b,bench_tracking_offset_plus5_mean_ppm,-10.681
damodar_acr_b,bench_tracking_offset_plus5_words,3996
damodar_acr_b,bench_tracking_resync_change_ppm,0
damodar_acr_b,bench_tracking_settled_ppm,20.027
damodar_acr_b,bench_tracking_step_last_ppm,-18.418
damodar_acr_b,bench_tracking_step_mean_ppm,-6.267
damodar_acr_b,bench_tracking_step_words,3996
damodar_acr_b,cell_area_um2,1.25309e+06
damodar_acr_b,core_area_um2,6.20495e+06
damodar_acr_b,die_area_um2,6.51869e+06
damodar_acr_b,excepted_endpoints,13440
damodar_acr_b,exceptions,8
damodar_acr_b,hold_slack_ns,0.093055
damodar_acr_b,max_delays_ns,8
damodar_acr_b,period_ns,9.009
damodar_acr_b,power_mw,39.9645
damodar_acr_b,setup_slack_ns,0.171589
damodar_acr_b,synth_cells,55303
damodar_acr_b,timed_endpoints,59259
damodar_acr_b,wire_length_um,7.48394e+06
damodar_acr_b_115,bench_cycles,7595
damodar_acr_b_115,bench_event_rate_pct,100
damodar_acr_b_115,bench_read_latency_cycles,5
damodar_acr_b_115,bench_read_rate_pct,100
damodar_acr_b_115,bench_tracking_offset_0_last_ppm,-5.603
damodar_acr_b_115,bench_tracking_offset_0_mean_ppm,4.94
damodar_acr_b_115,bench_tracking_offset_0_words,3999
damodar_acr_b_115,bench_tracking_offset_minus50_last_ppm,-8.404
damodar_acr_b_115,bench_tracking_offset_minus50_mean_ppm,-13.962
damodar_acr_b_115,bench_tracking_offset_minus50_words,3992
damodar_acr_b_115,bench_tracking_offset_minus5_last_ppm,0.298
damodar_acr_b_115,bench_tracking_offset_minus5_mean_ppm,11.184
damodar_acr_b_115,bench_tracking_offset_minus5_words,3997
damodar_acr_b_115,bench_tracking_offset_plus50_last_ppm,-23.782
damodar_acr_b_115,bench_tracking_offset_plus50_mean_ppm,-12.827
damodar_acr_b_115,bench_tracking_offset_plus50_words,3996
damodar_acr_b_115,bench_tracking_offset_plus5_last_ppm,-20.981
damodar_acr_b_115,bench_tracking_offset_plus5_mean_ppm,-10.681
damodar_acr_b_115,bench_tracking_offset_plus5_words,3996
damodar_acr_b_115,bench_tracking_resync_change_ppm,0
damodar_acr_b_115,bench_tracking_settled_ppm,20.027
damodar_acr_b_115,bench_tracking_step_last_ppm,-18.418
damodar_acr_b_115,bench_tracking_step_mean_ppm,-6.267
damodar_acr_b_115,bench_tracking_step_words,3996
damodar_acr_b_115,cell_area_um2,1.25325e+06
damodar_acr_b_115,core_area_um2,6.20495e+06
damodar_acr_b_115,die_area_um2,6.51869e+06
damodar_acr_b_115,excepted_endpoints,13440
damodar_acr_b_115,exceptions,8
damodar_acr_b_115,hold_slack_ns,0.09299
damodar_acr_b_115,max_delays_ns,8
damodar_acr_b_115,period_ns,8.695
damodar_acr_b_115,power_mw,41.2602
damodar_acr_b_115,setup_slack_ns,0.086814
damodar_acr_b_115,synth_cells,55303
damodar_acr_b_115,timed_endpoints,59259
damodar_acr_b_115,wire_length_um,7.48089e+06
damodar_acr_f64,bench_cycles,9091
damodar_acr_f64,bench_event_rate_pct,100
damodar_acr_f64,bench_read_latency_cycles,5
damodar_acr_f64,bench_read_rate_pct,100
damodar_acr_f64,bench_tracking_offset_0_last_ppm,-5.603
damodar_acr_f64,bench_tracking_offset_0_mean_ppm,4.94
damodar_acr_f64,bench_tracking_offset_0_words,3999
damodar_acr_f64,bench_tracking_offset_minus50_last_ppm,-8.404
damodar_acr_f64,bench_tracking_offset_minus50_mean_ppm,-13.962
damodar_acr_f64,bench_tracking_offset_minus50_words,3992
damodar_acr_f64,bench_tracking_offset_minus5_last_ppm,0.298
damodar_acr_f64,bench_tracking_offset_minus5_mean_ppm,11.184
damodar_acr_f64,bench_tracking_offset_minus5_words,3997
damodar_acr_f64,bench_tracking_offset_plus50_last_ppm,-23.782
damodar_acr_f64,bench_tracking_offset_plus50_mean_ppm,-12.827
damodar_acr_f64,bench_tracking_offset_plus50_words,3996
damodar_acr_f64,bench_tracking_offset_plus5_last_ppm,-20.981
damodar_acr_f64,bench_tracking_offset_plus5_mean_ppm,-10.681
damodar_acr_f64,bench_tracking_offset_plus5_words,3996
damodar_acr_f64,bench_tracking_resync_change_ppm,0
damodar_acr_f64,bench_tracking_settled_ppm,20.027
damodar_acr_f64,bench_tracking_step_last_ppm,-18.418
damodar_acr_f64,bench_tracking_step_mean_ppm,-6.267
damodar_acr_f64,bench_tracking_step_words,3996
damodar_acr_f64,cell_area_um2,1.57904e+06
damodar_acr_f64,core_area_um2,6.79041e+06
damodar_acr_f64,die_area_um2,7.11843e+06
damodar_acr_f64,excepted_endpoints,17086
damodar_acr_f64,exceptions,8
damodar_acr_f64,hold_slack_ns,0.102637
damodar_acr_f64,max_delays_ns,8
damodar_acr_f64,period_ns,9.009
damodar_acr_f64,power_mw,44.4321
damodar_acr_f64,setup_slack_ns,0.371826
damodar_acr_f64,synth_cells,68385
damodar_acr_f64,timed_endpoints,71990
damodar_acr_f64,wire_length_um,1.01413e+07
damodar_acr_f64_115,bench_cycles,9091
damodar_acr_f64_115,bench_event_rate_pct,100
damodar_acr_f64_115,bench_read_latency_cycles,5
damodar_acr_f64_115,bench_read_rate_pct,100
damodar_acr_f64_115,bench_tracking_offset_0_last_ppm,-5.603
damodar_acr_f64_115,bench_tracking_offset_0_mean_ppm,4.94
damodar_acr_f64_115,bench_tracking_offset_0_words,3999
damodar_acr_f64_115,bench_tracking_offset_minus50_last_ppm,-8.404
damodar_acr_f64_115,bench_tracking_offset_minus50_mean_ppm,-13.962
damodar_acr_f64_115,bench_tracking_offset_minus50_words,3992
damodar_acr_f64_115,bench_tracking_offset_minus5_last_ppm,0.298
damodar_acr_f64_115,bench_tracking_offset_minus5_mean_ppm,11.184
damodar_acr_f64_115,bench_tracking_offset_minus5_words,3997
damodar_acr_f64_115,bench_tracking_offset_plus50_last_ppm,-23.782
damodar_acr_f64_115,bench_tracking_offset_plus50_mean_ppm,-12.827
damodar_acr_f64_115,bench_tracking_offset_plus50_words,3996
damodar_acr_f64_115,bench_tracking_offset_plus5_last_ppm,-20.981
damodar_acr_f64_115,bench_tracking_offset_plus5_mean_ppm,-10.681
damodar_acr_f64_115,bench_tracking_offset_plus5_words,3996
damodar_acr_f64_115,bench_tracking_resync_change_ppm,0
damodar_acr_f64_115,bench_tracking_settled_ppm,20.027
damodar_acr_f64_115,bench_tracking_step_last_ppm,-18.418
damodar_acr_f64_115,bench_tracking_step_mean_ppm,-6.267
damodar_acr_f64_115,bench_tracking_step_words,3996
damodar_acr_f64_115,cell_area_um2,1.57904e+06
damodar_acr_f64_115,core_area_um2,6.79041e+06
damodar_acr_f64_115,die_area_um2,7.11843e+06
damodar_acr_f64_115,excepted_endpoints,17086
damodar_acr_f64_115,exceptions,8
damodar_acr_f64_115,hold_slack_ns,0.102637
damodar_acr_f64_115,max_delays_ns,8
damodar_acr_f64_115,period_ns,8.695
damodar_acr_f64_115,power_mw,45.9366
damodar_acr_f64_115,setup_slack_ns,0.056396
damodar_acr_f64_115,synth_cells,68385
damodar_acr_f64_115,timed_endpoints,71990
damodar_acr_f64_115,wire_length_um,1.01413e+07
