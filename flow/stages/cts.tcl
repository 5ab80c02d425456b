# Clock tree, with the SRAM clock pins on early taps
source flow/lib/load.tcl
source flow/lib/report.tcl
source flow/lib/spares.tcl

load_stage 3_place
read_constraints
source flow/$level/clock.tcl
set_kit_dont_use
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
set_global_routing_layer_adjustment $min_layer-$max_layer 0.25

# tree
source flow/$level/eco.tcl
if {[info exists spare_flops_reclocked]} {
  reclock_spare_flops {*}$spare_flops_reclocked
}
set held [detach_macro_clock_pins $clock_tree_early_masters $clock_tree_early_pins]
set gate_pins [clock_gate_pins]
clock_tree_synthesis -buf_list $clock_tree_buffers -root_buf $clock_tree_root_buffer \
  -sink_clustering_enable -sink_clustering_size $clock_sink_cluster_size \
  -sink_clustering_max_diameter $clock_sink_cluster_diameter \
  {*}[expr {[info exists clock_tree_extra_args] ? $clock_tree_extra_args : {-balance_levels}}]
set_propagated_clock [all_clocks]
reconnect_clock_gate_pins $gate_pins
estimate_parasitics -placement
if {[info exists clock_gate_balance]} {
  balance_gated_branches {*}$clock_gate_balance
}
set taps [attach_macro_clock_pins $held $clock_tree_early_ps]
set stream [open [report_file 4_1_tree taps] w]
foreach tap $taps {
  puts $stream [join $tap "  "]
}
close $stream
estimate_parasitics -placement
repair_clock_nets -max_wire_length $max_wire_length
detailed_placement
tune_macro_clock_taps $clock_tree_early_ps 4
estimate_parasitics -placement
repair_clock_nets -max_wire_length $max_wire_length
detailed_placement
estimate_parasitics -placement
report_macro_clock_pins [report_file 4_1_tree taps] $clock_tree_early_masters $clock_tree_early_pins
report_placed 4_1_tree [report_clock_tree 4_1_tree]
save_stage 4_1_tree
