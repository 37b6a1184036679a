name,figure,value
bongo_trg,bench_cycles_per_flit,4
bongo_trg,bench_latency_cycles,31
bongo_trg,bench_latency_cycles_header_start,33
bongo_trg,cell_area_um2,6450.21
bongo_trg,core_area_um2,45925.5
bongo_trg,die_area_um2,46209.9
bongo_trg,excepted_endpoints,3880
bongo_trg,exceptions,14
bongo_trg,hold_slack_ns,0.009996
bongo_trg,max_delays_ns,5.8
bongo_trg,period_ns,0.8889
bongo_trg,power_mw,136.389
bongo_trg,setup_slack_ns,0.010423
bongo_trg,synth_cells,33017
bongo_trg,timed_endpoints,32740
bongo_trg,wire_length_um,496982
trg_lane,bench_cycles_per_flit,4
trg_lane,bench_latency_cycles,31
trg_lane,bench_latency_cycles_header_start,33
trg_lane,cell_area_um2,2115.97
trg_lane,core_area_um2,3728.75
trg_lane,die_area_um2,3753.94
trg_lane,excepted_endpoints,752
trg_lane,exceptions,26
trg_lane,hold_slack_ns,0.008857
trg_lane,max_delays_ns,2.8
trg_lane,period_ns,0.8889
trg_lane,power_mw,5.0721
trg_lane,setup_slack_ns,0.04633
trg_lane,synth_cells,9348
trg_lane,timed_endpoints,13054
trg_lane,wire_length_um,65959.5
