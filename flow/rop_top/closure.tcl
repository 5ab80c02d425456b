# Settings of the top's stages after detailed routing: the routed repair
# (flow/stages/routed_repair.tcl), the swap stage (flow/stages/hold_swap.tcl)
# and the final stage's start. flow/lib/load.tcl reads this file after
# setup.tcl; only those stages hash it, so that a change here reruns the top
# from its routed repair and leaves the stages up to detailed routing as
# they are.

# After detailed routing, a repair on the extracted wires (routed_repair.tcl)
# takes what the clock-tree and route stages left: slew, capacitance and
# hold, with up to 5% of the cells in new buffers, hold to routed_hold_margin
# while every setup slack keeps routed_setup_margin (ps). The level is then
# routed again in detail along its global route.
set routed_repair 1
set routed_hold_buffer_percent 5
set routed_hold_margin 10
set routed_setup_margin 10
# Before that repair, register clock pins over routed_clock_slew_ps of slew
# at SS, and port registers more than routed_port_early_ps before their
# clock's mean arrival at SS or FF, get leaf buffers of their own near them,
# unless the paths that they launch have less than routed_leaf_setup_keep_ps
# of setup slack at SS (flow/stages/clock_probe.tcl gives the figures). The
# specification allows 60 ps of clock slew at TT, and port registers within
# 5% of the period (44.45 ps) of the mean at every corner; T28's sign-off
# read 73.5 ps and 46.8 ps early.
set routed_clock_slew_ps 58
set routed_port_early_ps 36
set routed_leaf_setup_keep_ps 40
# Paths from the slices' outputs keep this much more hold margin in the
# routed repair, for the difference between the slice's timing view and its
# own nets that flat timing shows (4.3 ps at FF on T28).
set routed_slice_hold_extra_ps 6
# ... and count at most this much of a slice output's wire at FF, since the
# detailed route after the repair may take a detour out of it (R5: 40.0 ps
# to 7.5 ps on one net).
set routed_slice_wire_trust_ps 5
# Port registers more than routed_port_late_ps after their clock's mean at
# SS or FF get a leaf buffer of their own on their leaf's input net, unless a
# path that they capture has less than routed_late_move_setup_keep_ps of
# setup slack at SS.
set routed_port_late_ps 36
set routed_late_move_setup_keep_ps 40
# Nets of paths under routed_setup_protect_ps of setup slack at SS are left
# alone by the routed repair's electrical and hold repairs.
set routed_setup_protect_ps 20
# The electrical repair keeps pin slews routed_slew_margin_pct under the
# Liberty limit of routed_slew_limit_ps at every corner, for the whole
# detailed route of a metal-only revision, which may move no cell: on T34C
# that route raised the slew at the far pins of long nets by up to 23.6 ps
# (7.5%) at FF and 21.7 ps at SS. A net still over that margin at SS or FF
# on the extraction after the repair gets a routed_slew_split_cell at the
# centroid of its loads, which takes them all, if its driver has
# routed_slew_split_setup_ps of setup slack.
set routed_slew_margin_pct 15
set routed_slew_limit_ps 320
set routed_slew_split_cell BUFx6f
set routed_slew_split_setup_ps 50

# What hold misses remain after detailed routing are taken by Vt swaps on the
# routed database (flow/stages/hold_swap.tcl), with no new cell or wire, and
# setup misses after that by swaps the other way; the final stage starts
# from its database.
set hold_swap_margin_ps 5
set hold_swap_setup_keep_ps 30
set hold_swap_hold_keep_ps 15
set hold_swap_rounds 8
# Before those, leaf clock buffers go one Vt faster where a register clock
# pin's slew at SS passes clock_swap_slew_ss_ps (flow/stages/hold_swap.tcl),
# for the specification's 60 ps at TT: on T26 a clock pin's slew at SS was
# within 3 ps of its slew at TT.
set clock_swap_slew_ss_ps 58
# Last, drivers of nets with an input pin over slew_swap_limit_ps at SS go one
# Vt faster, for the 320 ps that the Liberty views give at SS.
set slew_swap_limit_ps 310
set final_from 5_3_swap
