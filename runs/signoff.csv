name,figure,value
rds_scanner,bench_crossing_latency_cycles,7
rds_scanner,bench_events_per_cycle,4
rds_scanner,bench_full_load_end_ns,11306.3
rds_scanner,bench_full_load_start_ns,8637.5
rds_scanner,bench_idle_end_ns,42959.3
rds_scanner,bench_idle_start_ns,40735.3
rds_scanner,bench_worst_events_per_cycle,0.5
rds_scanner,cell_area_um2,10394.3
rds_scanner,core_area_um2,46865.4
rds_scanner,die_area_um2,48794.6
rds_scanner,excepted_endpoints,536
rds_scanner,exceptions,8
rds_scanner,hold_slack_ns,0.00315
rds_scanner,max_delays_ns,1.111
rds_scanner,period_ns,1.111
rds_scanner,power_mw,98.9942
rds_scanner,setup_slack_ns,0.009589
rds_scanner,synth_cells,55515
rds_scanner,timed_endpoints,48792
rds_scanner,wire_length_um,603435
rds_scanner_eco,bench_crossing_latency_cycles,7
rds_scanner_eco,bench_events_per_cycle,4
rds_scanner_eco,bench_full_load_end_ns,11306.3
rds_scanner_eco,bench_full_load_start_ns,8637.5
rds_scanner_eco,bench_idle_end_ns,42959.3
rds_scanner_eco,bench_idle_start_ns,40735.3
rds_scanner_eco,bench_worst_events_per_cycle,0.5
rds_scanner_eco,cell_area_um2,10428.1
rds_scanner_eco,core_area_um2,46865.4
rds_scanner_eco,die_area_um2,48794.6
rds_scanner_eco,excepted_endpoints,540
rds_scanner_eco,exceptions,8
rds_scanner_eco,hold_slack_ns,0.003343
rds_scanner_eco,max_delays_ns,1.111
rds_scanner_eco,period_ns,1.111
rds_scanner_eco,power_mw,99.0538
rds_scanner_eco,setup_slack_ns,0.009525
rds_scanner_eco,synth_cells,53953
rds_scanner_eco,timed_endpoints,48868
rds_scanner_eco,wire_length_um,610171
