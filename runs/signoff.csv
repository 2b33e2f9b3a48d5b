name,figure,value
collector,bench_busy_end_ns,10510
collector,bench_busy_start_ns,2039
collector,bench_ctu_interval_4096_cycles,91.4
collector,bench_ctu_interval_4096_max_cycles,59
collector,bench_ctu_interval_cycles,59
collector,bench_ctu_interval_mean_cycles,56.9
collector,bench_cycles,11316
collector,bench_idle_end_ns,14144
collector,bench_idle_gap_cycles,59
collector,bench_idle_start_ns,11144
collector,bench_release_latency_cycles,7
collector,cell_area_um2,12940.1
collector,core_area_um2,68523.5
collector,die_area_um2,70278.5
collector,excepted_endpoints,526
collector,exceptions,11
collector,hold_slack_ns,0.007777
collector,max_delays_ns,11.25
collector,period_ns,1.25
collector,power_mw,74.2481
collector,setup_slack_ns,0.205813
collector,synth_cells,53165
collector,timed_endpoints,96370
collector,wire_length_um,1.05855e+06
collector_900,bench_busy_end_ns,9392
collector_900,bench_busy_start_ns,1863
collector_900,bench_ctu_interval_4096_cycles,91.4
collector_900,bench_ctu_interval_4096_max_cycles,59
collector_900,bench_ctu_interval_cycles,59
collector_900,bench_ctu_interval_mean_cycles,56.9
collector_900,bench_cycles,11373
collector_900,bench_idle_end_ns,12635
collector_900,bench_idle_gap_cycles,59
collector_900,bench_idle_start_ns,9968
collector_900,bench_release_latency_cycles,7
collector_900,cell_area_um2,12940.1
collector_900,core_area_um2,68523.5
collector_900,die_area_um2,70278.5
collector_900,excepted_endpoints,526
collector_900,exceptions,11
collector_900,hold_slack_ns,0.007777
collector_900,max_delays_ns,11.111
collector_900,period_ns,1.111
collector_900,power_mw,79.015
collector_900,setup_slack_ns,0.066813
collector_900,synth_cells,53165
collector_900,timed_endpoints,96370
collector_900,wire_length_um,1.05855e+06
collector_900_alert_hold,bench_busy_end_ns,9320
collector_900_alert_hold,bench_busy_start_ns,1838
collector_900_alert_hold,bench_ctu_interval_4096_cycles,92.7
collector_900_alert_hold,bench_ctu_interval_cycles,56.6
collector_900_alert_hold,bench_cycles,11292
collector_900_alert_hold,bench_idle_end_ns,12545
collector_900_alert_hold,bench_idle_start_ns,9878
collector_900_alert_hold,bench_release_latency_cycles,7
collector_900_alert_hold,cell_area_um2,12892.9
collector_900_alert_hold,core_area_um2,68523.5
collector_900_alert_hold,die_area_um2,70278.5
collector_900_alert_hold,excepted_endpoints,526
collector_900_alert_hold,exceptions,11
collector_900_alert_hold,hold_slack_ns,0.006947
collector_900_alert_hold,max_delays_ns,11.111
collector_900_alert_hold,period_ns,1.111
collector_900_alert_hold,power_mw,79.2389
collector_900_alert_hold,setup_slack_ns,0.080121
collector_900_alert_hold,synth_cells,52393
collector_900_alert_hold,timed_endpoints,96066
collector_900_alert_hold,wire_length_um,1.08312e+06
collector_alert_hold,bench_busy_end_ns,10429
collector_alert_hold,bench_busy_start_ns,2010
collector_alert_hold,bench_ctu_interval_4096_cycles,92.7
collector_alert_hold,bench_ctu_interval_cycles,56.6
collector_alert_hold,bench_cycles,11236
collector_alert_hold,bench_idle_end_ns,14044
collector_alert_hold,bench_idle_start_ns,11044
collector_alert_hold,bench_release_latency_cycles,7
collector_alert_hold,cell_area_um2,12892.9
collector_alert_hold,core_area_um2,68523.5
collector_alert_hold,die_area_um2,70278.5
collector_alert_hold,excepted_endpoints,526
collector_alert_hold,exceptions,11
collector_alert_hold,hold_slack_ns,0.006947
collector_alert_hold,max_delays_ns,11.25
collector_alert_hold,period_ns,1.25
collector_alert_hold,power_mw,74.4361
collector_alert_hold,setup_slack_ns,0.219121
collector_alert_hold,synth_cells,52393
collector_alert_hold,timed_endpoints,96066
collector_alert_hold,wire_length_um,1.08312e+06
