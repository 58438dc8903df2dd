name,figure,value
sylph_ce,bench_lanes,8
sylph_ce,bench_latency_cycles,407
sylph_ce,bench_power_end_ns,188437
sylph_ce,bench_power_start_ns,123066
sylph_ce,bench_rb_cycles,36
sylph_ce,cell_area_um2,8658.87
sylph_ce,core_area_um2,29746.1
sylph_ce,die_area_um2,31660.9
sylph_ce,excepted_endpoints,300
sylph_ce,exceptions,15
sylph_ce,hold_slack_ns,0.010019
sylph_ce,latency_over_pass1,23
sylph_ce,max_delays_ns,0.941
sylph_ce,period_ns,0.941
sylph_ce,power_mw,50.0296
sylph_ce,rb_lane_cycles,288
sylph_ce,setup_slack_ns,0.010542
sylph_ce,synth_cells,56184
sylph_ce,timed_endpoints,38002
sylph_ce,wire_length_um,394474
sylph_ce_eco,bench_lanes,8
sylph_ce_eco,bench_latency_cycles,407
sylph_ce_eco,bench_power_end_ns,188437
sylph_ce_eco,bench_power_start_ns,123066
sylph_ce_eco,bench_rb_cycles,36
sylph_ce_eco,cell_area_um2,8928.35
sylph_ce_eco,core_area_um2,29746.1
sylph_ce_eco,die_area_um2,31660.9
sylph_ce_eco,excepted_endpoints,300
sylph_ce_eco,exceptions,15
sylph_ce_eco,hold_slack_ns,0.006249
sylph_ce_eco,latency_over_pass1,23
sylph_ce_eco,max_delays_ns,0.941
sylph_ce_eco,period_ns,0.941
sylph_ce_eco,power_mw,51.2467
sylph_ce_eco,rb_lane_cycles,288
sylph_ce_eco,setup_slack_ns,0.01095
sylph_ce_eco,synth_cells,56771
sylph_ce_eco,timed_endpoints,38077
sylph_ce_eco,wire_length_um,409054
