# Scan chains stitched on the built tree, by clock leaf and location. A
# session of its own: the timer is never run on the netlist before the chains
# change it.
source flow/lib/load.tcl
source flow/lib/dft.tcl

load_stage 4_1_tree
stitch_scan_chains [scan_plan]
detailed_placement
check_placement -verbose
save_stage 4_2_scan
