# Electrical and timing repair, detailed placement
source flow/lib/load.tcl
source flow/lib/report.tcl

load_stage 3_1_global
read_constraints
source flow/$level/clock.tcl
set_kit_dont_use
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
set_global_routing_layer_adjustment $min_layer-$max_layer 0.25
estimate_parasitics -placement
report_placed 3_1_global

# electrical and setup repair
# The SDC holds the scan enable at 0, and the resizer leaves a constant net
# alone. It is freed for the electrical repair, so that its net to every scan
# flop, clock gate and SRAM enable is buffered like any other, then held
# again for timing.
proc repair_electrical {} {
  global scan_enable_port max_wire_length
  estimate_parasitics -placement
  unset_case_analysis [get_ports $scan_enable_port]
  repair_design -max_wire_length $max_wire_length
  set_case_analysis 0 [get_ports $scan_enable_port]
  detailed_placement
  estimate_parasitics -placement
}

repair_electrical
repair_timing -setup -repair_tns 100 -max_passes 10
improve_placement

# Legalization and the placement improver move repeaters off their wires and
# leave long legs behind, so the electrical repair runs once more, last.
repair_electrical
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_placed 3_place [report_reserved_paths 3_place]
save_stage 3_place
