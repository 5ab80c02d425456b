name,figure,value
rop_slice,bench_cycles,3850
rop_slice,bench_cycles_per_tile_two_layers,128.64
rop_slice,bench_quads_per_cycle,1
rop_slice,bench_quads_per_cycle_two_layers,0.995
rop_slice,bench_steady_end_ns,2732.34
rop_slice,bench_steady_start_ns,428.054
rop_slice,cell_area_um2,3658.18
rop_slice,core_area_um2,11403.6
rop_slice,die_area_um2,11621.3
rop_slice,excepted_endpoints,0
rop_slice,exceptions,2
rop_slice,hold_slack_ns,0.008162
rop_slice,period_ns,0.889
rop_slice,power_mw,89.1229
rop_slice,setup_slack_ns,0.066745
rop_slice,synth_cells,19710
rop_slice,timed_endpoints,21296
rop_slice,wire_length_um,135829
rop_slice_a1,bench_cycles,3850
rop_slice_a1,bench_cycles_per_tile_two_layers,128.64
rop_slice_a1,bench_quads_per_cycle,1
rop_slice_a1,bench_quads_per_cycle_two_layers,0.995
rop_slice_a1,bench_steady_end_ns,2732.34
rop_slice_a1,bench_steady_start_ns,428.054
rop_slice_a1,cell_area_um2,3658.18
rop_slice_a1,core_area_um2,11403.6
rop_slice_a1,die_area_um2,11621.3
rop_slice_a1,excepted_endpoints,0
rop_slice_a1,exceptions,2
rop_slice_a1,hold_slack_ns,0.007019
rop_slice_a1,period_ns,0.889
rop_slice_a1,power_mw,89.1616
rop_slice_a1,setup_slack_ns,0.070022
rop_slice_a1,synth_cells,22853
rop_slice_a1,timed_endpoints,21296
rop_slice_a1,wire_length_um,137471
rop_top,bench_cycles,2473
rop_top,bench_pixels_per_cycle,16
rop_top,bench_pixels_per_cycle_column0,8
rop_top,bench_pixels_per_cycle_column3,8
rop_top,bench_pixels_per_cycle_one_layer,15.5175
rop_top,bench_pixels_per_cycle_one_layer_staggered,15.5175
rop_top,bench_pixels_per_cycle_one_layer_together,15.7549
rop_top,bench_resolve_wait_apart_a,39
rop_top,bench_resolve_wait_apart_b,48
rop_top,bench_resolve_wait_apart_worst,48
rop_top,bench_resolve_wait_behind_a,39
rop_top,bench_resolve_wait_behind_b,47
rop_top,bench_resolve_wait_behind_worst,47
rop_top,bench_steady_end_ns,1660.21
rop_top,bench_steady_start_ns,294.704
rop_top,cell_area_um2,12272
rop_top,core_area_um2,150122
rop_top,die_area_um2,151066
rop_top,excepted_endpoints,544
rop_top,exceptions,18
rop_top,hold_slack_ns,0.00349
rop_top,max_delays_ns,0.889
rop_top,period_ns,0.889
rop_top,power_mw,745.67
rop_top,setup_slack_ns,0
rop_top,synth_cells,42869
rop_top,timed_endpoints,69558
rop_top,wire_length_um,953178
rop_top_a1,bench_cycles,2473
rop_top_a1,bench_pixels_per_cycle,16
rop_top_a1,bench_pixels_per_cycle_column0,8
rop_top_a1,bench_pixels_per_cycle_column3,8
rop_top_a1,bench_pixels_per_cycle_one_layer,15.5175
rop_top_a1,bench_pixels_per_cycle_one_layer_staggered,15.5175
rop_top_a1,bench_pixels_per_cycle_one_layer_together,15.7549
rop_top_a1,bench_resolve_wait_apart_a,39
rop_top_a1,bench_resolve_wait_apart_b,48
rop_top_a1,bench_resolve_wait_apart_worst,48
rop_top_a1,bench_resolve_wait_behind_a,39
rop_top_a1,bench_resolve_wait_behind_b,47
rop_top_a1,bench_resolve_wait_behind_worst,47
rop_top_a1,bench_resolve_wait_zero_apart_a,39
rop_top_a1,bench_resolve_wait_zero_apart_b,48
rop_top_a1,bench_resolve_wait_zero_apart_worst,48
rop_top_a1,bench_resolve_wait_zero_behind_a,39
rop_top_a1,bench_resolve_wait_zero_behind_b,47
rop_top_a1,bench_resolve_wait_zero_behind_worst,47
rop_top_a1,bench_steady_end_ns,1660.21
rop_top_a1,bench_steady_start_ns,294.704
rop_top_a1,cell_area_um2,12272
rop_top_a1,core_area_um2,150122
rop_top_a1,die_area_um2,151066
rop_top_a1,excepted_endpoints,544
rop_top_a1,exceptions,18
rop_top_a1,hold_slack_ns,0.00349
rop_top_a1,max_delays_ns,0.889
rop_top_a1,period_ns,0.889
rop_top_a1,power_mw,745.979
rop_top_a1,setup_slack_ns,0
rop_top_a1,synth_cells,73473
rop_top_a1,timed_endpoints,69558
rop_top_a1,wire_length_um,953178
rop_top_a1_change2,bench_cycles,2473
rop_top_a1_change2,bench_pixels_per_cycle,16
rop_top_a1_change2,bench_pixels_per_cycle_column0,8
rop_top_a1_change2,bench_pixels_per_cycle_column3,8
rop_top_a1_change2,bench_pixels_per_cycle_one_layer,15.5175
rop_top_a1_change2,bench_pixels_per_cycle_one_layer_staggered,15.5175
rop_top_a1_change2,bench_pixels_per_cycle_one_layer_together,15.7549
rop_top_a1_change2,bench_resolve_wait_apart_a,39
rop_top_a1_change2,bench_resolve_wait_apart_b,48
rop_top_a1_change2,bench_resolve_wait_apart_worst,48
rop_top_a1_change2,bench_resolve_wait_behind_a,39
rop_top_a1_change2,bench_resolve_wait_behind_b,47
rop_top_a1_change2,bench_resolve_wait_behind_worst,47
rop_top_a1_change2,bench_resolve_wait_zero_apart_a,39
rop_top_a1_change2,bench_resolve_wait_zero_apart_b,48
rop_top_a1_change2,bench_resolve_wait_zero_apart_worst,48
rop_top_a1_change2,bench_resolve_wait_zero_behind_a,39
rop_top_a1_change2,bench_resolve_wait_zero_behind_b,47
rop_top_a1_change2,bench_resolve_wait_zero_behind_worst,47
rop_top_a1_change2,bench_steady_end_ns,1660.21
rop_top_a1_change2,bench_steady_start_ns,294.704
rop_top_a1_change2,cell_area_um2,12272
rop_top_a1_change2,core_area_um2,150122
rop_top_a1_change2,die_area_um2,151066
rop_top_a1_change2,excepted_endpoints,548
rop_top_a1_change2,exceptions,18
rop_top_a1_change2,hold_slack_ns,0.003211
rop_top_a1_change2,max_delays_ns,0.889
rop_top_a1_change2,period_ns,0.889
rop_top_a1_change2,power_mw,745.976
rop_top_a1_change2,setup_slack_ns,0
rop_top_a1_change2,synth_cells,73473
rop_top_a1_change2,timed_endpoints,69562
rop_top_a1_change2,wire_length_um,953978
