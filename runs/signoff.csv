name,figure,value
trg_lane,bench_cycles_per_flit,4
trg_lane,bench_latency_cycles,33
trg_lane,cell_area_um2,2101.85
trg_lane,core_area_um2,3753.94
trg_lane,die_area_um2,3753.94
trg_lane,excepted_endpoints,752
trg_lane,exceptions,26
trg_lane,hold_slack_ns,0.009203
trg_lane,max_delays_ns,2.8
trg_lane,period_ns,0.8889
trg_lane,power_mw,5.0219
trg_lane,setup_slack_ns,0.049469
trg_lane,synth_cells,9348
trg_lane,timed_endpoints,13054
trg_lane,wire_length_um,64523.2
