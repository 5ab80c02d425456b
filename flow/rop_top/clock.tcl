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

# The tree builder would balance the slices' insertion delay with a long chain
# of delay buffers on the register branch, so the slice clock pins are taken
# off before the tree and hung on the trunk where its arrival is the top
# registers' mean less the slice's own insertion delay from its slow view.
# The tree builder puts the 160 clock gates on a tree of their own and
# balances the registers against it with delay buffers. Clustered like the
# registers, that tree is shallower: on the trial top the register latency
# fell from 789 to 544 ps and the worst clock-gate enable check from -338 to
# -258 ps (run T10).
set clock_tree_extra_args {-balance_levels -macro_clustering_size 24 -macro_clustering_max_diameter 60}

# The top's tree spreads its registers over about 260 ps (run T11), and at FF
# some 10,000 endpoints miss hold before repair. At 10% of the cells in
# buffers, hold repair stopped with 6,199 buffers in (RSZ-0060), and run T15
# missed hold at 4,673 endpoints at FF, 3,924 of them in the write-back
# merge's buffer entries, from the spine's last pixel stage and the east
# slices' pixel ports. T15 routed with no violation at 58,346 cells, so the
# budget is 20%.
set hold_buffer_percent 20
set clock_tree_early_masters {rop_slice}
set clock_tree_early_pins {clk}
set clock_tree_early_ps [view_insertion_ps [dict get [lindex $macro_views 1] lib SS]]

# Each macro's clock pins hang on a buffer of their own, whose delay the tap
# search allows for.
set clock_tap_buffer BUFx4
set clock_tap_delay_ps 20

# Gated branches: buffers in front of each early clock gate, in three rounds,
# until its registers' mean meets the free registers' mean (on the tree of
# T12, gated registers from 555 ps, free ones from 705 ps; clock-gate enable
# checks missed setup by up to 258 ps).
set clock_gate_balance [list clk BUFx4 3]
