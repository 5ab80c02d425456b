# Hand-off constraints of one mode, with the port budgets' reference pins resolved
source flow/lib/load.tcl
source flow/lib/slice_views.tcl
set_thread_count $::env(THREADS)

set mode $::env(MODE)
set out $::env(HANDOFF_DIR)
load_stage final SS_FF

# The mode's SDC places its port budgets at a register that the sign-off
# helper picks from the built tree, so it is read on the final database with
# its parasitics, at SS and FF as sign-off reads it, and written back out.
set ::clock_tree_built 1
set_kit_parasitics
source flow/$level/clock.tcl
read_spef -corner SS $out/${design}_SS.spef
read_spef -corner FF $out/${design}_FF.spef
read_sdc $::env(HANDOFF_CONSTRAINTS)/$level.$mode.sdc
set_propagated_clock [all_clocks]

write_sdc -no_timestamp $out/$design.$mode.sdc
