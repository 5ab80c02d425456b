# Filler cells, final database, DEF and netlist, timing on extracted parasitics, and the
# list of views that the GDS merge reads
source flow/lib/load.tcl
source flow/lib/report.tcl

# A level with a repair on its routed database names that stage; a level
# with a supply mesh stage on its routed database (flow/LEVEL/mesh.tcl)
# starts from that.
if {[file exists flow/$level/mesh.tcl]} {
  load_stage 5_4_mesh
} else {
  load_stage [expr {[info exists final_from] ? $final_from : "5_route"}]
}

# filler and decap cells in every gap left, each row in its own Vt
set fillers {}
foreach vt $vt_list {
  foreach cell $kit_fillers {
    lappend fillers [kit_cell $cell $vt]
  }
}
filler_placement $fillers
global_connect
check_placement -verbose
save_stage final
write_def $build/final.def
write_verilog $build/final.v

# The merge reads the DEF with these LEFs and fills in the cells from these
# GDS files. The SRAM has no layout.
set stream [open $build/final_views.txt w]
puts $stream "lef $kit_tech_lef"
foreach vt $vt_list {
  puts $stream "lef [kit_cell_lef $vt]"
  puts $stream "gds [kit_cell_gds $vt]"
}
foreach {macro view} $macro_views {
  puts $stream "lef [dict get $view lef]"
  if {[dict exists $view gds]} {
    puts $stream "gds [dict get $view gds]"
  }
}
puts $stream "allow_empty fakeregfile_128x64"
close $stream

# timing on extracted wires, for the stage report
set ::clock_tree_built 1
read_constraints
source flow/$level/clock.tcl
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $kit_rc_rules
report_placed final [report_clock_tree final]
write_spef $build/final.spef
