# Hold repair in scan shift, on the built tree. A session of its own,
# because the shift constraints put port delays on the same pins.
source flow/lib/load.tcl
source flow/lib/report.tcl

load_stage 4_3_repair SS_FF
set ::clock_tree_built 1
read_sdc $sdc_shift
set_kit_parasitics
source flow/$level/clock.tcl
set_kit_dont_use
set_propagated_clock [all_clocks]
estimate_parasitics -placement
# Hold repair stops at the level's buffer budget; what it leaves is reported
# as a miss rather than ending the run.
set budget [expr {[info exists hold_buffer_percent] ? $hold_buffer_percent : 30}]
if {[catch {repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $budget} message]} {
  utl::warn FLW 150 "hold repair stopped at $budget% of the cells in buffers: $message"
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_placed 4_cts
save_stage 4_cts
