name,figure,value
hollyhock_kf,bench_cells_per_kcycle,1000
hollyhock_kf,bench_cycles,15936
hollyhock_kf,bench_latency_cycles,15
hollyhock_kf,bench_latency_spread_cycles,0
hollyhock_kf,cell_area_um2,11170.2
hollyhock_kf,core_area_um2,22551.6
hollyhock_kf,die_area_um2,23783.4
hollyhock_kf,excepted_endpoints,1300
hollyhock_kf,exceptions,11
hollyhock_kf,hold_slack_ns,0.004354
hollyhock_kf,max_delays_ns,0.889
hollyhock_kf,period_ns,0.889
hollyhock_kf,power_mw,91.0418
hollyhock_kf,setup_slack_ns,0.025609
hollyhock_kf,synth_cells,66914
hollyhock_kf,timed_endpoints,47234
hollyhock_kf,wire_length_um,365852
hollyhock_kf_a1,bench_cells_per_kcycle,1000
hollyhock_kf_a1,bench_cycles,15936
hollyhock_kf_a1,bench_latency_cycles,15
hollyhock_kf_a1,bench_latency_spread_cycles,0
hollyhock_kf_a1,cell_area_um2,11203.2
hollyhock_kf_a1,core_area_um2,22551.6
hollyhock_kf_a1,die_area_um2,23783.4
hollyhock_kf_a1,excepted_endpoints,1300
hollyhock_kf_a1,exceptions,11
hollyhock_kf_a1,hold_slack_ns,0.002011
hollyhock_kf_a1,max_delays_ns,0.889
hollyhock_kf_a1,period_ns,0.889
hollyhock_kf_a1,power_mw,91.1287
hollyhock_kf_a1,setup_slack_ns,0.008707
hollyhock_kf_a1,synth_cells,66771
hollyhock_kf_a1,timed_endpoints,47252
hollyhock_kf_a1,wire_length_um,367701
