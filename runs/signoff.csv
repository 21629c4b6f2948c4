name,figure,value
hollyhock_kf,bench_cells_per_kcycle,1000
hollyhock_kf,bench_cycles,15936
hollyhock_kf,bench_latency_cycles,15
hollyhock_kf,bench_latency_spread_cycles,0
hollyhock_kf,cell_area_um2,11237.3
hollyhock_kf,core_area_um2,22551.6
hollyhock_kf,die_area_um2,23783.4
hollyhock_kf,excepted_endpoints,1288
hollyhock_kf,exceptions,11
hollyhock_kf,hold_slack_ns,-0.063235
hollyhock_kf,max_delays_ns,0.889
hollyhock_kf,period_ns,0.889
hollyhock_kf,power_mw,90.8517
hollyhock_kf,setup_slack_ns,0.001537
hollyhock_kf,synth_cells,66989
hollyhock_kf,timed_endpoints,47116
hollyhock_kf,wire_length_um,347110
