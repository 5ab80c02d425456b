# rop_slice spare cells and metal-only changes

# Spare clusters go in after global placement, from the spare-cell step on,
# on a grid of at most 21 um so that every row point lies within 15 um of
# each kind. Change 1 gets its own group within 5 um of the intake FIFO head.
# The A1 metal-only changes are scripts on the routed database that read the
# same lists.
set spare_cluster [list \
  [kit_cell INVx1 $first_vt] [kit_cell NAND2xp5 $first_vt] [kit_cell NOR2xp33 $first_vt] \
  [kit_cell NAND4xp25 $first_vt] [kit_cell NOR4xp25 $first_vt] [kit_cell SDFHx1 $first_vt]]
set spare_grid 21.0
set spare_change1_group {NOR4xp25 17 NAND4xp25 4 NOR2xp33 4 INVx1 4}
set spare_change1_head {u_intake.head_data 0 63}

# Spares are inserted at 2.5% of the cell area, so that they still hold 2%
# after repair, the clock tree and hold buffers have added up to a quarter
# more area. Row points are covered within 12 um of a cluster's centre,
# 3 um inside the 15 um rule, for the spread of the cells in a cluster.
set spare_area_pct 2.5
set spare_reach 12.0

# Change 1 puts a 64-bit zero-coverage detect (about 360 ps at SS) between the
# FIFO head and the operation valid, so A0 must keep 400 ps of setup slack
# there.
set reserved_paths [list change1 [dict create from u_intake.head_* to u_issue.issue_valid* slack_ps 400]]
