# Detailed route of an ECO's changed nets beside held wires, in a session of
# its own on the edited block's DEF (flow/lib/hold_wires.tcl)
source flow/lib/load.tcl
source flow/lib/slice_views.tcl
source flow/lib/hold_wires.tcl
if {[info exists ::env(THREADS)]} {
  set_thread_count $::env(THREADS)
}
set scratch $::env(ECO_SCRATCH)

read_kit_views SS
read_def $scratch/edited.def
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
hold_wires $scratch/kept.routes
read_guides $scratch/changed.guide

set end_iteration [expr {[info exists ::env(ECO_ROUTE_ITERATIONS)] ? $::env(ECO_ROUTE_ITERATIONS) : 64}]
detailed_route -output_drc $scratch/drc.rpt -droute_end_iter $end_iteration -verbose 1 -or_seed 1
write_def $scratch/routed.def
