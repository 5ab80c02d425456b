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
report_placed 4_3_repair [dict merge [report_clock_tree 4_3_repair] [report_reserved_paths 4_3_repair]]
save_stage 4_3_repair
