name,figure,value
rop_slice,bench_cycles,3850
rop_slice,bench_quads_per_cycle,1
rop_slice,bench_steady_end_ns,2732.34
rop_slice,bench_steady_start_ns,428.054
rop_slice,cell_area_um2,3645.01
rop_slice,core_area_um2,11403.6
rop_slice,die_area_um2,11621.3
rop_slice,excepted_endpoints,0
rop_slice,exceptions,2
rop_slice,hold_slack_ns,0.004625
rop_slice,period_ns,0.889
rop_slice,power_mw,89.0971
rop_slice,setup_slack_ns,0.074774
rop_slice,synth_cells,19665
rop_slice,timed_endpoints,21276
rop_slice,wire_length_um,136174
