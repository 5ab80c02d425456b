# Outline, macros, pins, welltaps and power grid
source flow/lib/load.tcl
source flow/lib/report.tcl
source flow/lib/pins.tcl

load_stage 1_synth
source flow/$level/floorplan.tcl

check_power_grid -net VDD
check_power_grid -net VSS
report_floorplan 2_floorplan
save_stage 2_floorplan
