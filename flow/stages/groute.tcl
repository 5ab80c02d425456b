# Global route of the placed database, for congestion only; nothing is saved
source flow/lib/load.tcl
source flow/lib/report.tcl

load_stage 3_place
read_constraints
source flow/$level/clock.tcl
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
set_global_routing_layer_adjustment $min_layer-$max_layer 0.25

set overflow [route_globally 3_groute]
estimate_parasitics -global_routing
report_placed 3_groute [dict create overflow $overflow]
