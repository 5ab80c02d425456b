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
# register that it loads, since synthesis named the net. The gate pair goes
# in the grid cluster nearest that register, the net's driver and the zero
# detect group together, so the long wire from the group stays short.
set change1_register {u_issue.issue_valid$_SDFF_PN0_}

proc change1_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc change1_free_gate {inst} {
  set output [$inst findITerm Y]
  set net [$output getNet]
  return [expr {$net eq "NULL" || [llength [$net getITerms]] == 1}]
}

proc change1_gate_cluster {register} {
  set block [ord::get_db_block]
  set flop [$block findInst $register]
  if {$flop eq "NULL"} {
    error "ECO change1: no register $register"
  }
  set driver [[[$flop findITerm D] getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    error "ECO change1: $register/D has no driver"
  }
  set points [list [change1_centre $flop] [change1_centre [$driver getInst]]     [change1_centre [$block findInst spare_change1_INVx1_0]]]
  set best {}
  set best_cost 0
  foreach inst [$block getInsts] {
    if {![regexp {^spare_([0-9]+)_NAND2xp5_0$} [$inst getName] -> cluster]} continue
    set inverter [$block findInst spare_${cluster}_INVx1_0]
    if {$inverter eq "NULL" || ![change1_free_gate $inst] || ![change1_free_gate $inverter]} continue
    lassign [change1_centre $inst] x y
    set cost 0
    foreach point $points {
      lassign $point px py
      incr cost [expr {abs($x - $px) + abs($y - $py)}]
    }
    if {$best eq "" || $cost < $best_cost} {
      set best $cluster
      set best_cost $cost
    }
  }
  if {$best eq ""} {
    error "ECO change1: no free NAND2 and inverter pair in a grid cluster"
  }
  return $best
}

set change1_gate_cluster [change1_gate_cluster $change1_register]
utl::info FLW 198 "ECO change1: operation valid gate in grid cluster $change1_gate_cluster"
lappend eco_gates [list spare_${change1_gate_cluster}_NAND2xp5_0 "not operation_valid" [list \
  A $change1_register/D B change1_head_covered Y change1_operation_valid_n]]
lappend eco_gates [list spare_${change1_gate_cluster}_INVx1_0 "operation_valid" [list \
  A change1_operation_valid_n Y change1_operation_valid]]

# Pins moved from one signal net to another, as {instance pin net}
set eco_moves [list [list $change1_register D change1_operation_valid]]

# nets whose paths the stage reports, setup at SS and hold at FF
set eco_timed_nets {change1_head_covered change1_operation_valid}

# The slice is routed again in detail as a whole, along the guides of its
# routed database and the new guides of the changed nets. On the layout of
# run R4 a route of the changed nets beside the kept wires stopped on a pin
# with no access point, and after routing that flop's nets again it stayed
# at 307 markers, most of them between clock tree roots and the supply rails
# (record r4_layout).
set eco_route_all 1
