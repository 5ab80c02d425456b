# rop_slice clock settings, read from placement on

# Clock wires are estimated on M5, where the tree will run, in place of the
# platform's 51 ohm/um figure.
set_wire_rc -clock -layer M5

# tree
# The clock tree stage builds from these. The SRAM clock pins are taken off
# the net before the tree and hung early on the register tree after it, so
# that SRAM inputs gain hold margin and the read path gains setup margin.
set clock_tree_buffers [list [kit_cell BUFx12f $first_vt] [kit_cell BUFx8 $first_vt] [kit_cell BUFx4 $first_vt]]
set clock_tree_root_buffer [kit_cell BUFx24 $first_vt]
set clock_sink_cluster_size 24
set clock_sink_cluster_diameter 40
set sram_clock_pins {rclk wclk}
