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
set clock_tree_early_masters {fakeregfile_128x64}
set clock_tree_early_pins {rclk wclk}
# At FF the SRAM's 50 ps hold, derated, needs about 60 ps more than its
# inputs' registers give it when the SRAM is clocked with them (first tree,
# run S9), and the inputs' setup slack is over 400 ps, so the SRAMs are
# clocked 100 ps ahead of the registers at SS.
set clock_tree_early_ps 100

# Each macro's clock pins hang on a buffer of their own, whose delay the tap
# search allows for.
set clock_tap_buffer BUFx4
set clock_tap_delay_ps 20
