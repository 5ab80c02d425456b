# rop_top A1 Change 2: CONTROL bit 2 (quad3_hold) holds quad input 3

# The stage reads these settings after A0's database, and the table below is
# built from it. Nets are found by what they do in A0's netlist, starting
# from RTL register and port names, and spares by their distance to the
# logic that they join, so the table follows a new placement of the same RTL.
# Each lookup stops the stage when it finds nothing, or more than it should.
set block [ord::get_db_block]

# The whole top is routed again in detail along its guides after the spares
# are wired in (flow/stages/eco.tcl). A route of the changed nets beside the
# kept wires either never converged or, with those wires held, broke the
# corner-to-corner spacing against them (record top_16_change2_route).
set eco_route_all 1

# Bus bits keep escaped brackets in the database, so names are matched
# without the escapes.
proc find_register {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isSequential] && [string match $pattern [string map {\\ ""} [$inst getName]]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "ECO change2: [llength $found] registers match $pattern, not one"
  }
  return [lindex $found 0]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "ECO change2: [$inst getName]/$pin is on no net"
  }
  return $net
}

proc driver_of {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    error "ECO change2: net [$net getName] has no driver"
  }
  return [$driver getInst]
}

# Back through buffers, inverters and clock buffers to the first cell that
# is none of them
proc source_cell {net} {
  while 1 {
    set inst [driver_of $net]
    set inputs [lmap iterm [$inst getITerms] {
      expr {[$iterm isInputSignal] ? $iterm : [continue]}
    }]
    if {[llength $inputs] != 1 || [[$inst getMaster] isSequential]} {
      return $inst
    }
    set net [[lindex $inputs 0] getNet]
  }
}

# Nets feeding a register's D through at most depth gates. Buffers do not
# count, since hold repair puts them on different paths from run to run.
proc through_buffers {net} {
  while 1 {
    set cell [driver_of $net]
    if {![string match BUF* [[$cell getMaster] getName]]} {
      return $net
    }
    set net [pin_net $cell A]
  }
}

proc input_cone {inst depth} {
  set cone {}
  set front [list [through_buffers [pin_net $inst D]]]
  for {set level 0} {$level < $depth} {incr level} {
    set next {}
    foreach net $front {
      set cell [driver_of $net]
      if {[[$cell getMaster] isSequential]} continue
      foreach iterm [$cell getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend next [through_buffers [$iterm getNet]]
        }
      }
    }
    set front [lsort -unique $next]
    set cone [lsort -unique [concat $cone $front]]
  }
  return $cone
}

proc only_one {what nets} {
  if {[llength $nets] != 1} {
    error "ECO change2: [llength $nets] candidates for $what ([join [lmap net $nets {$net getName}] {, }]), not one"
  }
  return [lindex $nets 0]
}

proc sta_pin {inst pin} {
  set sta_pin [sta::find_pin [$inst getName]/$pin]
  if {$sta_pin eq "NULL"} {
    error "ECO change2: no timing pin [$inst getName]/$pin"
  }
  return $sta_pin
}

# Logic value of a net with register outputs held by case analysis, given
# as {instance pin value ...}
proc logic_value {cases net} {
  foreach {inst pin value} $cases {
    set_case_analysis $value [sta_pin $inst $pin]
  }
  set driver [$net getFirstOutput]
  set value [sta::pin_sim_logic_value [sta_pin [$driver getInst] [[$driver getMTerm] getName]]]
  foreach {inst pin value_held} $cases {
    unset_case_analysis [sta_pin $inst $pin]
  }
  return $value
}

# CONTROL write decode, low on a CONTROL write: the one net near both the
# enable and the flush register's D that is high while request_write is low
set enable_register [find_register {u_reg_block.enable$*}]
set flush_register [find_register {u_reg_block.flush$*}]
set write_register [find_register {u_reg_front.request_write$*}]
set write_control_n [only_one "the CONTROL write decode" [lmap net [input_cone $enable_register 2] {
  expr {$net in [input_cone $flush_register 2]
    && [logic_value [list $write_register QN 1] $net] eq "1" ? $net : [continue]}
}]]

# core reset of the register block, as the flush register's D sees it,
# and its active-high copy, from the inverter on it nearest the block
set reset_n [only_one "the register block's reset" [lmap net [input_cone $flush_register 1] {
  expr {[string match u_reset_pipe.* [[source_cell $net] getName]] ? $net : [continue]}
}]]
lassign [$flush_register getLocation] flush_x flush_y
set reset {}
# The inverter can sit behind buffers that repair put on the reset net (T26),
# so the net's buffer tree is searched as a whole.
set reset_nets [list $reset_n]
for {set index 0} {$index < [llength $reset_nets]} {incr index} {
  foreach iterm [[lindex $reset_nets $index] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      lappend reset_nets [pin_net $inst Y]
    }
  }
}
foreach net $reset_nets {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match INV* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $flush_x) + abs($y - $flush_y)}]
    if {$reset eq "" || $distance < [lindex $reset 1]} {
      set reset [list [pin_net $inst Y] $distance]
    }
  }
}
if {$reset eq ""} {
  error "ECO change2: no inverter on the register block's reset [$reset_n getName]"
}
set reset [lindex $reset 0]

# load enable of the front end's transfer registers, on their clock gate
set wdata_register [find_register {u_reg_front.request_wdata\[0\]$*}]
set clock_gate [source_cell [pin_net $wdata_register CLK]]
if {![string match ICG* [[$clock_gate getMaster] getName]]} {
  error "ECO change2: the clock of [$wdata_register getName] comes from [$clock_gate getName], not a clock gate"
}
set load_enable [pin_net $clock_gate ENA]

# write data bit 2, a port without load in A0
set wdata_port [$block findBTerm {reg_wdata[2]}]
if {$wdata_port eq "NULL" || [$wdata_port getNet] eq "NULL"} {
  error "ECO change2: no net on port reg_wdata\[2\]"
}
set wdata_net [$wdata_port getNet]

# ready register of quad input 3, behind the port's buffers
set ready_port [$block findBTerm quad3_ready]
if {$ready_port eq "NULL" || [$ready_port getNet] eq "NULL"} {
  error "ECO change2: no net on port quad3_ready"
}
set ready_register [source_cell [$ready_port getNet]]
if {![[$ready_register getMaster] isSequential]} {
  error "ECO change2: quad3_ready comes from [$ready_register getName], not a register"
}

# CONTROL read select: bit 2 of the read data register loads on address 1.
# The select of addresses 1 and 3 sits at both the flush bit's write and
# read, and falls with request_addr[0] low or request_addr[2] high.
set read_register [find_register {u_reg_block.read_data\[2\]$*}]
set read1_register [find_register {u_reg_block.read_data\[1\]$*}]
set address_registers [lmap bit {0 1 2} {find_register "u_reg_front.request_addr\\\[$bit\\\]\$*"}]
set select_odd [only_one "the select of CONTROL and QUAD_COUNT" [lmap net [input_cone $read1_register 1] {
  expr {$net in [input_cone $flush_register 2]
    && [logic_value [list [lindex $address_registers 0] QN 1] $net] eq "0"
    && [logic_value [list [lindex $address_registers 2] QN 0] $net] eq "0" ? $net : [continue]}
}]]
set address1_n [pin_net [lindex $address_registers 1] QN]

# spares
proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A cluster has one gate of each kind, so a NAND2 or NOR2 may also be the
# NAND4 or NOR4 of a nearer cluster, with its other inputs left on their tie
# cells.
set spares_used {}
proc nearest_spare {kinds point {clock {}}} {
  global spares_used
  lassign $point x y
  set best {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name] || [lsearch -glob $kinds [lindex [split [[$inst getMaster] getName] _] 0]] < 0} continue
    if {$name in $spares_used || [catch {check_free_spare $name}]} continue
    if {$clock ne "" && [lmap each [get_property [sta_pin $inst CLK] clocks] {get_name $each}] ne $clock} continue
    lassign [inst_center $inst] spare_x spare_y
    set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $name $distance]
    }
  }
  if {$best eq ""} {
    error "ECO change2: no free $kinds spare left"
  }
  lappend spares_used [lindex $best 0]
  return [lindex $best 0]
}

# Exactly one spare flop is on reg_clk, from the top's clock tree stage on.
set reg_clk_flops [lmap inst [$block getInsts] {
  expr {[string match spare_*_SDFHx1_* [$inst getName]]
    && [lmap each [get_property [sta_pin $inst CLK] clocks] {get_name $each}] eq "reg_clk" ? $inst : [continue]}
}]
set front_flop [[only_one "the reg_clk spare flop" $reg_clk_flops] getName]
lappend spares_used $front_flop
set front_point [inst_center [$block findInst $front_flop]]

lassign [inst_center $enable_register] enable_x enable_y
lassign [inst_center $flush_register] flush_x flush_y
set control_point [list [expr {($enable_x + $flush_x) / 2}] [expr {($enable_y + $flush_y) / 2}]]
set control_flop [nearest_spare SDFHx1 $control_point clk]
set control_point [inst_center [$block findInst $control_flop]]
set ready_point [inst_center $ready_register]
set read_point [inst_center $read_register]

set eco_flop_clocks [dict create $front_flop reg_clk $control_flop clk]
set eco_gates {}

# front end: request_wdata[2] on reg_clk, loaded from reg_wdata[2] with the
# clock gate's enable. The flop keeps the bit inverted on QN.
lappend eco_gates [list [nearest_spare {NAND2xp5 NAND4xp25} $front_point] "not load and reg_wdata\[2\]" [list \
  A [$load_enable getName] B change2_wdata_port Y change2_wdata_load_n]]
lappend eco_gates [list [nearest_spare {NOR2xp33 NOR4xp25} $front_point] "hold request_wdata\[2\]" [list \
  A [$load_enable getName] B change2_wdata_n Y change2_wdata_hold]]
lappend eco_gates [list [nearest_spare INVx1 $front_point] "not hold" [list \
  A change2_wdata_hold Y change2_wdata_hold_n]]
lappend eco_gates [list [nearest_spare {NAND2xp5 NAND4xp25} $front_point] "next request_wdata\[2\]" [list \
  A change2_wdata_load_n B change2_wdata_hold_n Y change2_wdata_next]]
lappend eco_gates [list $front_flop "request_wdata\[2\], inverted on QN" [list \
  D change2_wdata_next QN change2_wdata_n]]

# register block: quad3_hold on clk, written on the CONTROL decode and
# cleared by the block's reset. The flop keeps the bit inverted on QN.
lappend eco_gates [list [nearest_spare INVx1 $control_point] "CONTROL write" [list \
  A [$write_control_n getName] Y change2_write_control]]
lappend eco_gates [list [nearest_spare {NAND2xp5 NAND4xp25} $control_point] "not write of a 0" [list \
  A change2_write_control B change2_wdata_n Y change2_write_zero_n]]
lappend eco_gates [list [nearest_spare {NAND2xp5 NAND4xp25} $control_point] "not hold of a 0" [list \
  A [$write_control_n getName] B change2_hold_n Y change2_keep_zero_n]]
lappend eco_gates [list [nearest_spare {NAND2xp5 NAND4xp25} $control_point] "next quad3_hold inverted" [list \
  A change2_write_zero_n B change2_keep_zero_n Y change2_hold_next_n]]
lappend eco_gates [list [nearest_spare {NOR2xp33 NOR4xp25} $control_point] "next quad3_hold, cleared in reset" [list \
  A [$reset getName] B change2_hold_next_n Y change2_hold_next]]
lappend eco_gates [list $control_flop "quad3_hold, inverted on QN" [list \
  D change2_hold_next QN change2_hold_n]]

# Spine: the bit has no retiming register on its way west, so four
# repeaters split the wire to quad input 3, which runs up the centre channel
# and then west along the spine. The first stays at the register block and
# also serves the read select.
lassign $control_point control_x control_y
lassign $ready_point ready_x ready_y
set rise [expr {$ready_y - $control_y}]
set run [expr {$ready_x - $control_x}]
set repeater_input change2_hold_n
set repeater_polarity {quad3_hold "not quad3_hold"}
foreach fraction {0.0 0.25 0.5 0.75} index {1 2 3 4} {
  set along [expr {$fraction * (abs($rise) + abs($run))}]
  if {$along <= abs($rise)} {
    set point [list $control_x [expr {$control_y + ($rise < 0 ? -$along : $along)}]]
  } else {
    set across [expr {$along - abs($rise)}]
    set point [list [expr {$control_x + ($run < 0 ? -$across : $across)}] $ready_y]
  }
  lappend eco_gates [list [nearest_spare INVx1 $point] "repeater $index, [lindex $repeater_polarity [expr {($index + 1) % 2}]]" [list \
    A $repeater_input Y change2_hold_spine_$index]]
  set repeater_input change2_hold_spine_$index
}

# quad input 3: the ready register's D, low while the bit is set
lappend eco_gates [list [nearest_spare {NAND2xp5 NAND4xp25} $ready_point] "not ready and not quad3_hold" [list \
  A [[pin_net $ready_register D] getName] B change2_hold_spine_4 Y change2_ready_n]]
lappend eco_gates [list [nearest_spare INVx1 $ready_point] "quad3_ready next" [list \
  A change2_ready_n Y change2_ready_next]]

# CONTROL read: bit 2 of the read data. The NAND4's fourth input stays on its
# tie-high cell.
lappend eco_gates [list [nearest_spare NAND4xp25 $read_point] "not quad3_hold read on CONTROL" [list \
  A change2_hold_spine_1 B [$address1_n getName] C [$select_odd getName] Y change2_read_control_n]]
lappend eco_gates [list [nearest_spare INVx1 $read_point] "not A0 read data bit 2" [list \
  A [[pin_net $read_register D] getName] Y change2_read_other_n]]
lappend eco_gates [list [nearest_spare {NAND2xp5 NAND4xp25} $read_point] "read data bit 2" [list \
  A change2_read_other_n B change2_read_control_n Y change2_read_next]]

# The port reaches the flop's D 16.6 ps after the clock edge at FF, 6.8 ps
# short of its hold (wires estimated from placement on the T23 stand-in),
# where the other write data bits have a hold buffer. Two inverters delay
# it, chosen last so that they take the clusters that the rest leave free.
lappend eco_gates [list [nearest_spare INVx1 $front_point] "hold delay, reg_wdata\[2\] inverted" [list \
  A [$wdata_net getName] Y change2_wdata_port_n]]
lappend eco_gates [list [nearest_spare INVx1 $front_point] "hold delay, reg_wdata\[2\]" [list \
  A change2_wdata_port_n Y change2_wdata_port]]

# pins moved from one signal net to another, as {instance pin net}
set eco_moves [list \
  [list [$ready_register getName] D change2_ready_next] \
  [list [$read_register getName] D change2_read_next]]

# nets whose paths the stage reports, setup at SS and hold at FF
set eco_timed_nets {change2_wdata_next change2_hold_next change2_hold_spine_4 change2_ready_next change2_read_next}

utl::info FLW 162 "ECO change2: CONTROL write decode [$write_control_n getName], reset [$reset_n getName] and [$reset getName], load enable [$load_enable getName] of [$clock_gate getName]"
utl::info FLW 163 "ECO change2: ready register [$ready_register getName], read data register [$read_register getName], read select [$select_odd getName]"
utl::info FLW 164 "ECO change2: spare flops $front_flop on reg_clk and $control_flop on clk"
