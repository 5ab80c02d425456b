# Change 1 settings for the A0 slice layout of runs R1 to R3, as make eco-slice
# ran them from flow/rop_slice/eco_change1.tcl at commit 2568ff6. The build and
# CI do not read this copy: its spare cluster and rerouted cell belong to that
# layout.

# rop_slice A1 Change 1: quads with no coverage issue no operation

# The ECO stage wires these spare gates into the routed A0 database. Each gate
# is {instance function {pin net ...}}. A net that does not exist yet is made,
# and a net written INSTANCE/PIN is the one on that pin in A0.
# Every coverage bit is taken in true polarity from head_data[i], the net of
# the inverter behind its FIFO head register.
set eco_gates {}

# zero detect, four coverage bits a NOR4
for {set nibble 0} {$nibble < 16} {incr nibble} {
  set low [expr {4 * $nibble}]
  lappend eco_gates [list spare_change1_NOR4xp25_$nibble "coverage\[[expr {$low + 3}]:$low\] all zero" [list \
    A head_data\[$low\] B head_data\[[expr {$low + 1}]\] \
    C head_data\[[expr {$low + 2}]\] D head_data\[[expr {$low + 3}]\] \
    Y change1_zero_nibble_$nibble]]
}

# sixteen bits a NAND4
for {set quarter 0} {$quarter < 4} {incr quarter} {
  set first [expr {4 * $quarter}]
  lappend eco_gates [list spare_change1_NAND4xp25_$quarter \
    "coverage\[[expr {16 * $quarter + 15}]:[expr {16 * $quarter}]\] not all zero" [list \
    A change1_zero_nibble_$first B change1_zero_nibble_[expr {$first + 1}] \
    C change1_zero_nibble_[expr {$first + 2}] D change1_zero_nibble_[expr {$first + 3}] \
    Y change1_covered_quarter_$quarter]]
}

# all 64 bits, then the wire to the gate point
lappend eco_gates [list spare_change1_NOR4xp25_16 "coverage\[63:0\] all zero" [list \
  A change1_covered_quarter_0 B change1_covered_quarter_1 \
  C change1_covered_quarter_2 D change1_covered_quarter_3 Y change1_zero]]
lappend eco_gates [list spare_change1_INVx1_0 "head_covered" [list A change1_zero Y change1_head_covered]]

# Gate on the operation valid. The A0 valid is taken from the D pin of the
# register that it loads, since synthesis named the net. Grid cluster 066 lies 4.8 um from
# that net's driver, on the side of the zero detect group, so the long wire
# from the group stays short.
set change1_register {u_issue.issue_valid$_SDFF_PN0_}
set change1_gate_cluster 066
lappend eco_gates [list spare_${change1_gate_cluster}_NAND2xp5_0 "not operation_valid" [list \
  A $change1_register/D B change1_head_covered Y change1_operation_valid_n]]
lappend eco_gates [list spare_${change1_gate_cluster}_INVx1_0 "operation_valid" [list \
  A change1_operation_valid_n Y change1_operation_valid]]

# Pins moved from one signal net to another, as {instance pin net}
set eco_moves [list [list $change1_register D change1_operation_valid]]

# nets whose paths the stage reports, setup at SS and hold at FF
set eco_timed_nets {change1_head_covered change1_operation_valid}

# The first route of this change stopped in its third pass on _32539_/B, an
# XOR2 of the intake 20 um from any new wire, with no access point
# (DRT-1231). Its nets are routed again with the change's own.
set eco_reroute_cells {_32539_}
