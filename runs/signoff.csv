name,figure,value
bongo_trg,bench_cycles_per_flit,4
bongo_trg,bench_latency_cycles,31
bongo_trg,bench_latency_cycles_header_start,33
bongo_trg,cell_area_um2,6490.16
bongo_trg,core_area_um2,45925.5
bongo_trg,die_area_um2,46209.9
bongo_trg,excepted_endpoints,3884
bongo_trg,exceptions,14
bongo_trg,hold_slack_ns,0.009787
bongo_trg,max_delays_ns,5.8
bongo_trg,period_ns,0.8889
bongo_trg,power_mw,123.331
bongo_trg,setup_slack_ns,0.085505
bongo_trg,synth_cells,33130
bongo_trg,timed_endpoints,32830
bongo_trg,wire_length_um,494258
bongo_trg_1200,bench_cycles_per_flit,4
bongo_trg_1200,bench_latency_cycles,32
bongo_trg_1200,bench_latency_cycles_header_start,34
bongo_trg_1200,cell_area_um2,6490.16
bongo_trg_1200,core_area_um2,45925.5
bongo_trg_1200,die_area_um2,46209.9
bongo_trg_1200,excepted_endpoints,3884
bongo_trg_1200,exceptions,14
bongo_trg_1200,hold_slack_ns,0.009787
bongo_trg_1200,max_delays_ns,5.8
bongo_trg_1200,period_ns,0.8333
bongo_trg_1200,power_mw,124.286
bongo_trg_1200,setup_slack_ns,0.031605
bongo_trg_1200,synth_cells,33130
bongo_trg_1200,timed_endpoints,32830
bongo_trg_1200,wire_length_um,494258
trg_lane,bench_cycles_per_flit,4
trg_lane,bench_latency_cycles,31
trg_lane,bench_latency_cycles_header_start,33
trg_lane,cell_area_um2,2114.51
trg_lane,core_area_um2,3728.75
trg_lane,die_area_um2,3753.94
trg_lane,excepted_endpoints,764
trg_lane,exceptions,28
trg_lane,hold_slack_ns,0.0089
trg_lane,max_delays_ns,3.1
trg_lane,period_ns,0.8889
trg_lane,power_mw,4.8714
trg_lane,setup_slack_ns,0.047251
trg_lane,synth_cells,9354
trg_lane,timed_endpoints,13068
trg_lane,wire_length_um,65801.6
trg_lane_1200,bench_cycles_per_flit,4
trg_lane_1200,bench_latency_cycles,32
trg_lane_1200,bench_latency_cycles_header_start,34
trg_lane_1200,cell_area_um2,2114.51
trg_lane_1200,core_area_um2,3728.75
trg_lane_1200,die_area_um2,3753.94
trg_lane_1200,excepted_endpoints,764
trg_lane_1200,exceptions,28
trg_lane_1200,hold_slack_ns,0.0089
trg_lane_1200,max_delays_ns,3.1
trg_lane_1200,period_ns,0.8333
trg_lane_1200,power_mw,4.90848
trg_lane_1200,setup_slack_ns,0.039351
trg_lane_1200,synth_cells,9354
trg_lane_1200,timed_endpoints,13068
trg_lane_1200,wire_length_um,65801.6
