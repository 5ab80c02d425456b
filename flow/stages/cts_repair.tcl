# Setup and hold repair in the functional mode, on the built tree and the
# stitched chains
source flow/lib/load.tcl
source flow/lib/report.tcl

load_stage 4_2_scan SS_FF
set_kit_dont_use
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
set_global_routing_layer_adjustment $min_layer-$max_layer 0.25

# Port budgets follow the built tree, so the constraints are read with it.
set ::clock_tree_built 1
read_constraints
# The level's clock wire setting comes after the kit's, which the constraints
# bring in.
source flow/$level/clock.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
# Nets that the scan stage made (chain links, the scan outputs' buffers) have
# had no electrical repair; a level that asks for it gets one here.
if {[info exists repair_design_after_scan] && $repair_design_after_scan} {
  repair_design -max_wire_length $max_wire_length
}
repair_timing -setup -repair_tns 100 -max_passes 10
# A level that asks for it routes the tree globally once, to take hold
# margins and slow clock pins off the global route's wires
# (flow/lib/route_probe.tcl).
set probe {}
if {[info exists route_probe_hold] && $route_probe_hold} {
  source flow/lib/route_probe.tcl
  # repair's new buffers are legalized first: a repeater left over a slice
  # has its pins under the slice's blockages (7,406 overflow in the first
  # probe, on capacity 0)
  detailed_placement
  lassign [route_probe 4_3_repair $hold_margin $clock_sink_slew_ps $clock_sink_reach $route_probe_cap_ps] probe margin_pins
  if {[dict get $probe probe_leaf_buffers]} {
    detailed_placement
  }
  estimate_parasitics -placement
}
# Hold repair stops at the level's buffer budget; what it leaves is reported
# as a miss rather than ending the run.
set budget [expr {[info exists hold_buffer_percent] ? $hold_buffer_percent : 30}]
if {[catch {repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $budget} message]} {
  utl::warn FLW 150 "hold repair stopped at $budget% of the cells in buffers: $message"
}
# A repeater that repair leaves over a hardened block can lie farther from a
# row than the placer's default reach (DPL-0036 on wire33044 at the top).
if {[catch {detailed_placement} message]} {
  utl::warn FLW 153 "detailed placement failed ($message), repeated with a reach of 4000 sites and 400 rows"
  detailed_placement -max_displacement {4000 400}
}
check_placement -verbose
estimate_parasitics -placement
report_placed 4_3_repair [dict merge [report_clock_tree 4_3_repair] [report_reserved_paths 4_3_repair] $probe]
save_stage 4_3_repair
