# The supply mesh above the routing, on the routed database: the level's
# flow/LEVEL/mesh.tcl, from the last routed stage to 5_4_mesh
source flow/lib/load.tcl

load_stage [expr {[info exists final_from] ? $final_from : "5_route"}]
source flow/$level/mesh.tcl
save_stage 5_4_mesh
