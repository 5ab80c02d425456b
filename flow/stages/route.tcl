# Global and detailed route
source flow/lib/load.tcl
source flow/lib/report.tcl

load_stage 4_cts SS_FF
set ::clock_tree_built 1
read_constraints
source flow/$level/clock.tcl
set_kit_dont_use
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
if {[info exists route_layer_adjustments]} {
  foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
} else {
  set_global_routing_layer_adjustment $min_layer-$max_layer 0.25
}

# global route, then repair against its wires
set overflow [route_globally 5_1_groute]
estimate_parasitics -global_routing
report_timing_stage 5_1_groute_before_repair
set margin_figures {}
if {[info exists route_repair] && $route_repair eq "hold_margins"} {
  # Hold is repaired on estimated wires with margins taken from this global
  # route (flow/lib/route_probe.tcl): a hold repair on the global route's
  # wires ran 40 minutes on T25 without finishing a pass. The level is then
  # routed globally again, repaired for setup on those wires, and routed
  # globally a last time; an incremental route after the repair stopped on
  # congestion in T26 (GRT-0116), while a full one allows it.
  # Two rounds: the first round's buffers move the global route of their
  # neighbours (T26: -55.6 ps before the first round, -23.0 ps after it).
  source flow/lib/route_probe.tcl
  set budget [expr {[info exists hold_buffer_percent] ? $hold_buffer_percent : 30}]
  foreach round {1 2} {
    lassign [hold_margins_from_route 5_1_groute_round$round $hold_margin $route_probe_cap_ps] figures margin_pins
    set margin_figures [dict merge $margin_figures $figures]
    if {[catch {repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $budget} message]} {
      utl::warn FLW 150 "hold repair stopped at $budget% of the cells in buffers: $message"
    }
    clear_hold_margins $margin_pins
    detailed_placement
    set overflow [route_globally 5_1_groute]
    estimate_parasitics -global_routing
    report_timing_stage 5_1_groute_after_hold$round
  }
  repair_design -max_wire_length $max_wire_length
  repair_timing -setup -repair_tns 100 -max_passes 10
  detailed_placement
  set overflow [route_globally 5_1_groute]
} elseif {[info exists route_repair] && $route_repair in {design setup hold}} {
  # electrical repair, and setup and hold repair where asked, against the
  # global route's wires
  repair_design -max_wire_length $max_wire_length
  if {$route_repair in {setup hold}} {
    repair_timing -setup -repair_tns 100 -max_passes 10
  }
  if {$route_repair eq "hold"} {
    set budget [expr {[info exists hold_buffer_percent] ? $hold_buffer_percent : 30}]
    if {[catch {repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $budget} message]} {
      utl::warn FLW 150 "hold repair stopped at $budget% of the cells in buffers: $message"
    }
  }
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental
} elseif {![info exists route_repair] || $route_repair} {
  repair_design -max_wire_length $max_wire_length
  repair_timing -setup -repair_tns 100 -max_passes 10
  # Hold repair stops at the level's buffer budget; what it leaves is reported
  # as a miss rather than ending the run.
  set budget [expr {[info exists hold_buffer_percent] ? $hold_buffer_percent : 30}]
  if {[catch {repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $budget} message]} {
    utl::warn FLW 150 "hold repair stopped at $budget% of the cells in buffers: $message"
  }
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental
}
estimate_parasitics -global_routing
report_placed 5_1_groute [dict merge [dict create overflow $overflow] $margin_figures]
# ROUTE_GLOBAL_ONLY=1 stops here, to judge a change at global route.
if {[info exists ::env(ROUTE_GLOBAL_ONLY)] && $::env(ROUTE_GLOBAL_ONLY)} {
  save_stage 5_1_groute
  return
}

# detailed route
# ASAP7's technology LEF has no antenna rules, so there is nothing for
# repair_antennas to do; check_antennas runs on the routed wires below.
detailed_route \
  -output_drc $build/reports/5_route_drc.rpt -droute_end_iter 64 -verbose 1 -or_seed 1
check_antennas -report_file $build/reports/5_route_antenna.rpt
save_stage 5_route
