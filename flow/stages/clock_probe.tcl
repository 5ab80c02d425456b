# Clock figures of a routed stage at one corner, for the routed repair's
# clock leaves (flow/stages/routed_repair.tcl). One corner a session: with
# two corners loaded, a pin's early arrival is the fast corner's.
#
# For every register clock pin (hardened blocks left out): its clock, its
# net and place, whether the register is on a port path, its clock arrival
# midway between early and late (the specification's measure for port
# registers, "signoff help timing": registers on port paths within 5% of the
# period of the mean), its slew, and the worst setup slack of the paths that
# it launches, with the database's instance and terminal names. Writes
# reports/<stage>_clock_<corner>.tsv.
#
# Port registers: the registers that a data input port reaches and those
# that reach an output port, port by port (get_fanout from every input at
# once returned few cells). Scan ports are left out: functional mode holds
# scan_en low.
source flow/lib/load.tcl

set stage $::env(PROBE_STAGE)
set corner $::env(CORNER)
load_stage $stage $corner
set ::clock_tree_built 1
read_constraints
source flow/$level/clock.tcl
set_propagated_clock [all_clocks]
set spef $build/$stage.spef
if {![file exists $spef]} {
  error "no extraction $spef of the routed database"
}
read_spef $spef

set clock_ports [dict create]
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clock_ports [get_full_name $source] 1
  }
}
proc is_data_port {port} {
  set name [get_full_name $port]
  return [expr {![dict exists $::clock_ports $name]}]
}

set port_cells [dict create]
foreach port [all_inputs] {
  if {![is_data_port $port]} continue
  foreach cell [get_fanout -from $port -endpoints_only -only_cells -flat] {
    dict set port_cells [get_full_name $cell] 1
  }
}
foreach port [all_outputs] {
  if {![is_data_port $port]} continue
  foreach cell [get_fanin -to $port -startpoints_only -only_cells -flat] {
    dict set port_cells [get_full_name $cell] 1
  }
}

set stream [open $build/reports/${stage}_clock_$corner.tsv w]
puts $stream "# written by flow/stages/clock_probe.tcl: $stage at $corner"
puts $stream "# pin\tclock\tnet\tx_dbu\ty_dbu\tport\tarrival_ps\tslew_ps\tlaunch_setup_slack_ps\tinstance\tterminal"
set counts [dict create]
foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_macro]} continue
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} continue
  set clock [get_name [lindex $clocks 0]]
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {$late eq "" || $early eq ""} continue
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "no net on clock pin [get_full_name $pin]"
  }
  lassign [$iterm getAvgXY] ok x y
  set cell_name [get_full_name $cell]
  set port [dict exists $port_cells $cell_name]
  set launch ""
  foreach out [get_pins -of_objects $cell -filter "direction == output"] {
    set slack [get_property $out slack_max]
    if {$slack ne "" && $slack < 1e20 && ($launch eq "" || $slack < $launch)} {
      set launch $slack
    }
  }
  if {$launch eq ""} {
    set launch 1e30
  }
  puts $stream [format "%s\t%s\t%s\t%d\t%d\t%d\t%.2f\t%.2f\t%.2f\t%s\t%s" [get_full_name $pin] $clock \
    [[$iterm getNet] getName] $x $y $port [expr {($late + $early) / 2.0}] \
    [get_property $pin slew_max_rise] $launch [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
  dict incr counts "$clock $port"
}
close $stream
dict for {key count} $counts {
  lassign $key clock port
  utl::info FLW 195 "clock probe $stage $corner: clock $clock, [expr {$port ? "port registers" : "other registers"}] $count"
}
