name,figure,value
damodar_acr,bench_cycles,7595
damodar_acr,bench_event_rate_pct,100
damodar_acr,bench_read_latency_cycles,5
damodar_acr,bench_read_rate_pct,100
damodar_acr,cell_area_um2,1.24233e+06
damodar_acr,core_area_um2,6.20495e+06
damodar_acr,die_area_um2,6.51869e+06
damodar_acr,excepted_endpoints,13292
damodar_acr,exceptions,8
damodar_acr,hold_slack_ns,0.082953
damodar_acr,max_delays_ns,8
damodar_acr,period_ns,9.009
damodar_acr,power_mw,37.9785
damodar_acr,setup_slack_ns,0.363916
damodar_acr,synth_cells,51371
damodar_acr,timed_endpoints,54588
damodar_acr,wire_length_um,8.63799e+06
