name,figure,value
orchid_pcl,bench_cycles,2000
orchid_pcl,bench_idle_end_ns,41670.2
orchid_pcl,bench_idle_start_ns,39784.2
orchid_pcl,bench_latency_cycles,36
orchid_pcl,bench_load_end_ns,39730.5
orchid_pcl,bench_load_start_ns,37844.5
orchid_pcl,bench_lookups,2000
orchid_pcl,bench_mbist_cycles,2564
orchid_pcl,bench_rule_stages,10
orchid_pcl,cell_area_um2,8412.89
orchid_pcl,core_area_um2,81573.4
orchid_pcl,die_area_um2,84214.1
orchid_pcl,excepted_endpoints,0
orchid_pcl,exceptions,5
orchid_pcl,hold_slack_ns,0.004285
orchid_pcl,latency_margin_cycles,2
orchid_pcl,lookups_per_cycle,1
orchid_pcl,period_ns,0.943
orchid_pcl,power_mw,191.373
orchid_pcl,setup_slack_ns,0.005526
orchid_pcl,synth_cells,50123
orchid_pcl,throughput_mpps,1060.45
orchid_pcl,timed_endpoints,79089
orchid_pcl,wire_length_um,643313
orchid_pcl_eco,bench_cycles,2000
orchid_pcl_eco,bench_idle_end_ns,41670.2
orchid_pcl_eco,bench_idle_start_ns,39784.2
orchid_pcl_eco,bench_latency_cycles,36
orchid_pcl_eco,bench_load_end_ns,39730.5
orchid_pcl_eco,bench_load_start_ns,37844.5
orchid_pcl_eco,bench_lookups,2000
orchid_pcl_eco,bench_mbist_cycles,2564
orchid_pcl_eco,bench_rule_stages,10
orchid_pcl_eco,cell_area_um2,8429
orchid_pcl_eco,core_area_um2,81573.4
orchid_pcl_eco,die_area_um2,84214.1
orchid_pcl_eco,excepted_endpoints,0
orchid_pcl_eco,exceptions,5
orchid_pcl_eco,hold_slack_ns,0.011601
orchid_pcl_eco,latency_margin_cycles,2
orchid_pcl_eco,lookups_per_cycle,1
orchid_pcl_eco,period_ns,0.943
orchid_pcl_eco,power_mw,191.417
orchid_pcl_eco,setup_slack_ns,0.011375
orchid_pcl_eco,synth_cells,50123
orchid_pcl_eco,throughput_mpps,1060.45
orchid_pcl_eco,timed_endpoints,79089
orchid_pcl_eco,wire_length_um,643600
