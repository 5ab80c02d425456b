# Hand-off timing view of one corner, and the LEF with the SS view
source flow/lib/load.tcl
source flow/lib/slice_views.tcl
set_thread_count $::env(THREADS)

set corner $::env(CORNER)
set out $::env(HANDOFF_DIR)
load_stage final $corner

# As for the slice's own abstract, the view is written without the SDC's
# port drivers and in a session with this corner alone.
set ::timing_view 1
set ::clock_tree_built 1
set ::sdc_func $::env(HANDOFF_CONSTRAINTS)/$level.func.sdc
read_constraints
source flow/$level/clock.tcl
set_propagated_clock [all_clocks]

# extract_parasitics fills the database but leaves timing unannotated until
# a SPEF is read (23,405 drivers of S16 without parasitics), so the view is
# written on the sign-off SPEF. The extraction stays as an option because it
# reproduces the slice's own abstract, on which the top was built.
if {$::env(PARASITICS) eq "spef"} {
  read_spef $out/${design}_$corner.spef
} else {
  extract_parasitics -ext_model_file $kit_rc_rules
}

write_timing_model -library_name ${design}_$corner $out/${design}_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out/$design.lef
}
