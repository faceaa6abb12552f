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
