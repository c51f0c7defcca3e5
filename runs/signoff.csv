name,figure,value
jaconet_eq,bench_latency_cycles,709
jaconet_eq,bench_record_cycles,17077
jaconet_eq,bench_record_samples,16384
jaconet_eq,cell_area_um2,10037.3
jaconet_eq,cell_power_mw,35.3483
jaconet_eq,core_area_um2,21496.8
jaconet_eq,die_area_um2,22863.8
jaconet_eq,excepted_endpoints,0
jaconet_eq,exceptions,2
jaconet_eq,hold_slack_ns,0.011949
jaconet_eq,period_ns,0.937
jaconet_eq,power_mw,102.133
jaconet_eq,record_overhead_cycles,693
jaconet_eq,setup_slack_ns,0.07853
jaconet_eq,synth_cells,77462
jaconet_eq,timed_endpoints,28097
jaconet_eq,wire_length_um,265666
jaconet_eq_g1200,bench_latency_cycles,709
jaconet_eq_g1200,bench_record_cycles,17077
jaconet_eq_g1200,bench_record_samples,16384
jaconet_eq_g1200,cell_area_um2,10028.8
jaconet_eq_g1200,core_area_um2,21496.8
jaconet_eq_g1200,die_area_um2,22863.8
jaconet_eq_g1200,excepted_endpoints,0
jaconet_eq_g1200,exceptions,2
jaconet_eq_g1200,hold_slack_ns,0.011495
jaconet_eq_g1200,period_ns,0.833
jaconet_eq_g1200,power_mw,114.842
jaconet_eq_g1200,record_overhead_cycles,693
jaconet_eq_g1200,setup_slack_ns,0.027487
jaconet_eq_g1200,synth_cells,77462
jaconet_eq_g1200,timed_endpoints,28097
jaconet_eq_g1200,wire_length_um,265849
