# Abstract of the routed slice: LEF, and a timing view for one corner
source flow/lib/load.tcl

set corner $::env(CORNER)
load_stage final $corner

# The view is written on extracted wires and the built tree, without the
# SDC's port drivers, which write_timing_model would fold into every arc,
# and in a session with this corner alone, since with several corners loaded
# every view takes the slow clock-to-output.
set ::timing_view 1
set ::clock_tree_built 1
read_constraints
source flow/$level/clock.tcl
set_propagated_clock [all_clocks]
file mkdir $build/abstract
# The extraction stays in the database until it is written out and read
# back, and a view written without it leaves out every wire of the slice
# (S16's pixel outputs 50 ps early at SS, against flat timing).
extract_parasitics -ext_model_file $kit_rc_rules
write_spef $build/abstract/${design}_$corner.spef
read_spef $build/abstract/${design}_$corner.spef

write_timing_model -library_name ${design}_$corner $build/abstract/${design}_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build/abstract/$design.lef
}
