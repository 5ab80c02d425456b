# rop_top spare cells and metal-only changes

# Spare clusters go in after global placement, from the spare-cell step on,
# on a grid of at most 21 um over the top's own rows. Change 2 uses a spare
# flop and gates in the clk-domain register block. The A1 metal-only changes
# are scripts on the routed database that read the same lists.
set spare_cluster [list \
  [kit_cell INVx1 $first_vt] [kit_cell NAND2xp5 $first_vt] [kit_cell NOR2xp33 $first_vt] \
  [kit_cell NAND4xp25 $first_vt] [kit_cell NOR4xp25 $first_vt] [kit_cell SDFHx1 $first_vt]]
set spare_grid 21.0

# Inserted with margin on the 2% and the 15 um reach, as in the slice
set spare_area_pct 2.5
set spare_reach 12.0

# Change 2 needs a new data bit in the register front end as well as the
# control bit in the clk-domain block, so the spare flop nearest the front end
# goes onto reg_clk before the tree is built. Every other spare flop stays on
# clk.
set spare_flops_reclocked {reg_clk u_reg_front.* 1}
