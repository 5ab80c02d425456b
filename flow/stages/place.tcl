# Global placement and spare cells
source flow/lib/load.tcl
source flow/lib/report.tcl
source flow/lib/spares.tcl

load_stage 2_floorplan
read_constraints
source flow/$level/clock.tcl
source flow/$level/eco.tcl
set_kit_dont_use
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
set_global_routing_layer_adjustment $min_layer-$max_layer 0.25

# tie cells near their loads, buffers at the ports
foreach tie [list [kit_cell TIELOx1 $first_vt]/L [kit_cell TIEHIx1 $first_vt]/H] {
  repair_tie_fanout -separation 0.5 -max_fanout 8 */$tie
}
remove_buffers
buffer_ports -buffer_cell [kit_cell BUFx4 $first_vt]

# global placement
global_placement -timing_driven -routability_driven -density $place_density \
  -pad_left 1 -pad_right 1

# spare cells
insert_spare_cells
save_stage 3_1_global
