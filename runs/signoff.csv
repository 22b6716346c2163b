name,figure,value
jinju_hws,bench_completion_per_cycle,1
jinju_hws,bench_dispatch_per_cycle,1
jinju_hws,bench_errors_dispatch_per_cycle,0.9749
jinju_hws,bench_fence_release_cycles,11
jinju_hws,bench_latency_dispatch_per_cycle,0.5789
jinju_hws,bench_virus_end_ns,39689.8
jinju_hws,bench_virus_start_ns,35135.1
jinju_hws,cell_area_um2,10929.5
jinju_hws,core_area_um2,27970.9
jinju_hws,die_area_um2,30051.7
jinju_hws,excepted_endpoints,692
jinju_hws,exceptions,17
jinju_hws,hold_slack_ns,0.003068
jinju_hws,max_delays_ns,1.511
jinju_hws,period_ns,1.111
jinju_hws,power_mw,26.4951
jinju_hws,setup_slack_ns,0.063017
jinju_hws,synth_cells,58430
jinju_hws,timed_endpoints,92844
jinju_hws,wire_length_um,589684
jinju_hws_1ghz,bench_completion_per_cycle,1
jinju_hws_1ghz,bench_dispatch_per_cycle,1
jinju_hws_1ghz,bench_errors_dispatch_per_cycle,0.9749
jinju_hws_1ghz,bench_fence_release_cycles,12
jinju_hws_1ghz,bench_latency_dispatch_per_cycle,0.5789
jinju_hws_1ghz,bench_virus_end_ns,39099.3
jinju_hws_1ghz,bench_virus_start_ns,35003.3
jinju_hws_1ghz,cell_area_um2,11462.4
jinju_hws_1ghz,core_area_um2,29132.2
jinju_hws_1ghz,die_area_um2,31255
jinju_hws_1ghz,excepted_endpoints,740
jinju_hws_1ghz,exceptions,21
jinju_hws_1ghz,hold_slack_ns,0.003702
jinju_hws_1ghz,max_delays_ns,1.4
jinju_hws_1ghz,period_ns,1
jinju_hws_1ghz,power_mw,29.9695
jinju_hws_1ghz,setup_slack_ns,0.019991
jinju_hws_1ghz,synth_cells,63193
jinju_hws_1ghz,timed_endpoints,126791
jinju_hws_1ghz,wire_length_um,665236
jinju_hws_1ghz_eco,bench_completion_per_cycle,1
jinju_hws_1ghz_eco,bench_dispatch_per_cycle,1
jinju_hws_1ghz_eco,bench_errors_dispatch_per_cycle,0.9749
jinju_hws_1ghz_eco,bench_fence_release_cycles,12
jinju_hws_1ghz_eco,bench_latency_dispatch_per_cycle,0.5789
jinju_hws_1ghz_eco,bench_virus_end_ns,39099.3
jinju_hws_1ghz_eco,bench_virus_start_ns,35003.3
jinju_hws_1ghz_eco,cell_area_um2,11462.4
jinju_hws_1ghz_eco,core_area_um2,29132.2
jinju_hws_1ghz_eco,die_area_um2,31255
jinju_hws_1ghz_eco,excepted_endpoints,740
jinju_hws_1ghz_eco,exceptions,21
jinju_hws_1ghz_eco,hold_slack_ns,0.003707
jinju_hws_1ghz_eco,max_delays_ns,1.4
jinju_hws_1ghz_eco,period_ns,1
jinju_hws_1ghz_eco,power_mw,29.978
jinju_hws_1ghz_eco,setup_slack_ns,0.021947
jinju_hws_1ghz_eco,synth_cells,63193
jinju_hws_1ghz_eco,timed_endpoints,126791
jinju_hws_1ghz_eco,wire_length_um,665236
jinju_hws_eco,bench_completion_per_cycle,1
jinju_hws_eco,bench_dispatch_per_cycle,1
jinju_hws_eco,bench_errors_dispatch_per_cycle,0.9749
jinju_hws_eco,bench_fence_release_cycles,11
jinju_hws_eco,bench_latency_dispatch_per_cycle,0.5789
jinju_hws_eco,bench_virus_end_ns,39689.8
jinju_hws_eco,bench_virus_start_ns,35135.1
jinju_hws_eco,cell_area_um2,10929.5
jinju_hws_eco,core_area_um2,27970.9
jinju_hws_eco,die_area_um2,30051.7
jinju_hws_eco,excepted_endpoints,692
jinju_hws_eco,exceptions,17
jinju_hws_eco,hold_slack_ns,0.003182
jinju_hws_eco,max_delays_ns,1.511
jinju_hws_eco,period_ns,1.111
jinju_hws_eco,power_mw,26.4993
jinju_hws_eco,setup_slack_ns,0.063017
jinju_hws_eco,synth_cells,58430
jinju_hws_eco,timed_endpoints,92844
jinju_hws_eco,wire_length_um,589684
jinju_hws_feco,bench_completion_per_cycle,1
jinju_hws_feco,bench_dispatch_per_cycle,1
jinju_hws_feco,bench_errors_dispatch_per_cycle,0.9749
jinju_hws_feco,bench_fence_release_cycles,11
jinju_hws_feco,bench_latency_dispatch_per_cycle,0.5789
jinju_hws_feco,bench_virus_end_ns,39689.8
jinju_hws_feco,bench_virus_start_ns,35135.1
jinju_hws_feco,cell_area_um2,10926.8
jinju_hws_feco,core_area_um2,27970.9
jinju_hws_feco,die_area_um2,30051.7
jinju_hws_feco,excepted_endpoints,716
jinju_hws_feco,exceptions,21
jinju_hws_feco,hold_slack_ns,0.003182
jinju_hws_feco,max_delays_ns,1.511
jinju_hws_feco,period_ns,1.111
jinju_hws_feco,power_mw,26.5239
jinju_hws_feco,setup_slack_ns,0.064752
jinju_hws_feco,synth_cells,58539
jinju_hws_feco,timed_endpoints,123775
jinju_hws_feco,wire_length_um,597891
