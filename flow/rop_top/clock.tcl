# rop_top clock settings, read from placement on

# Clock wires are estimated on M5, as in the slice.
set_wire_rc -clock -layer M5

# tree
# The clock tree stage builds from these. clk enters on the south edge, runs
# up the channel between slice columns 1 and 2 to a trunk along the spine and
# is balanced to the slice clock pins plus the insertion delay that each
# slice's timing view gives. reg_clk gets a small tree of its own in the
# register block.
set clock_tree_buffers [list [kit_cell BUFx12f $first_vt] [kit_cell BUFx8 $first_vt] [kit_cell BUFx4 $first_vt]]
set clock_tree_root_buffer [kit_cell BUFx24 $first_vt]
set clock_sink_cluster_size 24
set clock_sink_cluster_diameter 40
set clock_trunk_nets {clk}
