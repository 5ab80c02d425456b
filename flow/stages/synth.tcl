# Netlist to database, with scan flops in place of the plain ones
source flow/lib/load.tcl
source flow/lib/dft.tcl
source flow/lib/report.tcl

read_kit_views SS
read_verilog $build/1_synth.v
link_design $design

insert_scan_flops
check_clock_gates
report_cell_usage -verbose -file $build/reports/1_synth_cells.rpt

save_stage 1_synth
