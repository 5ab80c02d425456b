# Metal-only change on a routed database: spare gates wired in by the
# change's settings (flow/LEVEL/eco_CHANGE.tcl), the nets whose pins changed
# routed again, then the new revision's database, DEF, netlist and GDS views.
# ECO_START is the routed database of the revision before.
source flow/lib/load.tcl
source flow/lib/slice_views.tcl
source flow/lib/report.tcl

set change $::env(ECO_CHANGE)
if {[info exists ::env(THREADS)]} {
  set_thread_count $::env(THREADS)
}

read_kit_libs SS_FF
read_db $::env(ECO_START)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints
source flow/$level/clock.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
if {[info exists route_layer_adjustments]} {
  foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
} else {
  set_global_routing_layer_adjustment $min_layer-$max_layer 0.25
}

# Bus bits keep their escaped brackets in the database (head_data\[3\]).
proc find_net {name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set net [$block findNet $candidate]
    if {$net ne "NULL"} {
      return $net
    }
  }
  return NULL
}

proc find_iterm {inst_name pin} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    error "ECO: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "ECO: $inst_name has no pin $pin"
  }
  return $iterm
}

# A spare is free while its inputs are on tie cells and its output drives
# nothing. A spare flop is free while its D is on a tie cell and its QN drives
# only the next link of its scan chain, and it keeps its clock, scan enable
# and chain.
proc check_free_spare {inst_name} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    error "ECO: no spare $inst_name"
  }
  if {[[$inst getMaster] isSequential]} {
    check_free_spare_flop $inst
    return
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL" && [llength [$net getITerms]] > 1} {
        error "ECO: spare $inst_name drives [$net getName]"
      }
      continue
    }
    set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
    if {$driver eq "NULL" || ![string match TIE* [[[$driver getInst] getMaster] getName]]} {
      error "ECO: spare $inst_name/[[$iterm getMTerm] getName] is not on a tie cell"
    }
  }
}

proc check_free_spare_flop {inst} {
  set inst_name [$inst getName]
  set net [[$inst findITerm D] getNet]
  set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
  if {$driver eq "NULL" || ![string match TIE* [[[$driver getInst] getMaster] getName]]} {
    error "ECO: spare flop $inst_name/D is not on a tie cell"
  }
  if {[[$inst findITerm CLK] getNet] eq "NULL"} {
    error "ECO: spare flop $inst_name has no clock"
  }
  set net [[$inst findITerm QN] getNet]
  if {$net ne "NULL"} {
    check_chain_link $inst_name $net
  }
}

# A chain link may pass hold buffers on its way to the next scan input.
proc check_chain_link {inst_name net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SI"} continue
    set load [$iterm getInst]
    set inputs [lmap each [$load getITerms] {expr {[$each isInputSignal] ? $each : [continue]}}]
    set output [lmap each [$load getITerms] {expr {[$each isOutputSignal] ? $each : [continue]}}]
    if {[llength $inputs] != 1 || [llength $output] != 1 || [[$load getMaster] isSequential]
        || [[lindex $output 0] getNet] eq "NULL"} {
      error "ECO: spare flop $inst_name drives [$load getName]/[[$iterm getMTerm] getName], not its scan chain"
    }
    check_chain_link $inst_name [[lindex $output 0] getNet]
  }
}

# The settings may look nets up in A0's database, so they are read after it.
source flow/$level/eco_$change.tcl


# A spare flop in the table names its existing QN net, which keeps its chain
# link and gains the new loads, and its D is the only pin it moves to.
proc is_flop {inst_name} {
  return [[[[ord::get_db_block] findInst $inst_name] getMaster] isSequential]
}

# nets named by an A0 pin, read before any edit
set nets [dict create]
foreach gate $eco_gates {
  lassign $gate inst_name function pins
  check_free_spare $inst_name
  if {[is_flop $inst_name]} {
    foreach {pin net_name} $pins {
      if {$pin eq "QN"} {
        set net [[find_iterm $inst_name QN] getNet]
        if {$net eq "NULL"} {
          error "ECO: spare flop $inst_name has no QN net"
        }
        dict set nets $net_name $net
      } elseif {$pin ne "D"} {
        error "ECO: spare flop $inst_name/$pin may not move, only D and QN's loads change"
      }
    }
    if {[info exists eco_flop_clocks] && [dict exists $eco_flop_clocks $inst_name]} {
      set clocks [lmap clock [get_property [get_pins $inst_name/CLK] clocks] {get_name $clock}]
      if {$clocks ne [dict get $eco_flop_clocks $inst_name]} {
        error "ECO: spare flop $inst_name is clocked by {$clocks}, not [dict get $eco_flop_clocks $inst_name]"
      }
    }
  }
  foreach {pin net_name} $pins {
    if {[string first / $net_name] < 0} continue
    set slash [string last / $net_name]
    set net [[find_iterm [string range $net_name 0 $slash-1] [string range $net_name $slash+1 end]] getNet]
    if {$net eq "NULL"} {
      error "ECO: $net_name is on no net"
    }
    dict set nets $net_name $net
  }
}

proc eco_net {name} {
  global nets
  if {![dict exists $nets $name]} {
    set net [find_net $name]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create [ord::get_db_block] $name]
    }
    dict set nets $name $net
  }
  return [dict get $nets $name]
}

# Moves a pin to a net, and keeps both nets for routing again. Spares are
# dont_touch, which odb also applies to their connections, so the mark is
# lifted for the edit and set again after it.
proc connect_pin {iterm net} {
  global touched
  set old [$iterm getNet]
  if {$old eq $net} return
  set inst [$iterm getInst]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {$old ne "NULL"} {
    $iterm disconnect
    dict set touched [$old getName] $old
  }
  $iterm connect $net
  $inst setDoNotTouch $kept
  dict set touched [$net getName] $net
}

# The specification allows a change at most 30 gates.
if {[llength $eco_gates] > 30} {
  error "ECO $change: [llength $eco_gates] gates, over 30"
}

# wiring
global_route -start_incremental
set touched [dict create]
set report [open $build/reports/eco_${change}_gates.tsv w]
puts $report "# Spare gates of $level $change, generated by flow/stages/eco.tcl from flow/$level/eco_$change.tcl"
puts $report "instance\tcell\tx_um\ty_um\tfunction\tpins"
foreach gate $eco_gates {
  lassign $gate inst_name function pins
  set connections {}
  foreach {pin net_name} $pins {
    set net [eco_net $net_name]
    if {$pin ne "QN" || ![is_flop $inst_name]} {
      connect_pin [find_iterm $inst_name $pin] $net
    }
    lappend connections "$pin=[$net getName]"
  }
  set inst [$block findInst $inst_name]
  set box [$inst getBBox]
  puts $report [join [list $inst_name [[$inst getMaster] getName] \
    [format %.3f [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]] \
    [format %.3f [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]] \
    $function [join $connections " "]] \t]
}
foreach move $eco_moves {
  lassign $move inst_name pin net_name
  connect_pin [find_iterm $inst_name $pin] [eco_net $net_name]
  puts $report "# moved $inst_name/$pin to $net_name"
}
close $report

# The nets whose pins changed lose their wires, and so do the nets of any
# cell that the settings name in eco_reroute_cells.
proc reroute_cell_nets {inst_name} {
  global touched
  foreach iterm [[[ord::get_db_block] findInst $inst_name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
if {[info exists eco_reroute_cells]} {
  foreach inst_name $eco_reroute_cells {
    reroute_cell_nets $inst_name
  }
}
proc destroy_wires {} {
  global touched
  set count 0
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  return $count
}
set rewired [destroy_wires]
utl::info FLW 160 "ECO $change: [llength $eco_gates] spare gates, [dict size $touched] nets to route again ($rewired had wires)"
global_route -end_incremental

# A level that sets eco_route_all is routed again in detail as a whole, along
# the guides of its routed database and the new guides of the changed nets:
# on the top, a detailed route of the changed nets beside the kept wires did
# not converge (T26, Change 2: 1,375 metal spacing violations on M1 and M2 in
# its second pass). Cells, places and the clock tree stay as they are; only
# interconnect changes, as a metal-only revision allows.
if {[info exists eco_route_all] && $eco_route_all} {
  set destroyed 0
  set unguided 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [llength [$net getGuides]] == 0} {
      incr unguided
      utl::warn FLW 166 "ECO $change: net [$net getName] has pins and no guide"
    }
  }
  utl::info FLW 165 "ECO $change: wires of $destroyed nets removed for a whole detailed route, $unguided nets without guides"
}

# A level that sets eco_route_changed routes only the nets that lost their
# wires. The routed database keeps the global route's guides of every net,
# and the detailed router takes each net with guides as a net to route, so
# every other net's guides are cleared and its wires stay as they are.
proc clear_untouched_guides {} {
  global touched neighbours
  set cleared 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [dict exists $touched [$net getName]] || [dict exists $neighbours [$net getName]]} continue
    if {[llength [$net getGuides]]} {
      $net clearGuides
      incr cleared
    }
  }
  utl::info FLW 167 "ECO: guides of $cleared untouched nets cleared, [dict size $touched] nets to route"
}

set route_changed [expr {[info exists eco_route_changed] && $eco_route_changed}]
set hold_kept [expr {$route_changed && [info exists eco_hold_kept_wires] && $eco_hold_kept_wires}]
if {$hold_kept} {
  source flow/lib/hold_wires.tcl
}

# Kept nets that share a global-route cell with a changed net stay free
# beside it: the router checks some rules (corner spacing) only between
# wires that it may move, so a changed net routed against held wires broke
# them there (record top_16_change2_route).
set neighbours [dict create]
proc find_neighbours {} {
  global touched neighbours
  set cells [dict create]
  dict for {name net} $touched {
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      dict set cells "[$box xMin] [$box yMin]" 1
    }
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [dict exists $touched [$net getName]] || [$net getWire] eq "NULL"} continue
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      if {[dict exists $cells "[$box xMin] [$box yMin]"]} {
        dict set neighbours [$net getName] $net
        break
      }
    }
  }
  utl::info FLW 175 "ECO: [dict size $neighbours] kept nets share a routing cell with a changed net"
}

# The changed nets and their neighbours are routed in a session of their own
# on this block's DEF, with every other net's wires held, and the wires that
# changed come back from its DEF.
proc route_beside_held_wires {} {
  global build change touched neighbours
  set scratch $build/eco_${change}_route
  file mkdir $scratch
  set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
  write_def $scratch/edited.def
  write_guides $scratch/changed.guide
  set nets $scratch/free_nets.txt
  set stream [open $nets w]
  puts $stream [join [lsort [concat [dict keys $touched] [dict keys $neighbours]]] \n]
  close $stream
  exec python3 scripts/flow/def_routes.py $scratch/edited.def $nets $scratch/kept.routes
  exec python3 scripts/flow/def_routes.py $scratch/edited.def $nets $scratch/free_before.routes --only
  if {[catch {exec env ECO_SCRATCH=$scratch openroad -no_init -exit -threads $threads \
      flow/stages/eco_route.tcl > $scratch/route.log 2>@1} message]} {
    error "ECO $change: the route beside held wires stopped ($scratch/route.log): [lindex [split $message \n] end]"
  }
  file copy -force $scratch/drc.rpt $build/reports/eco_${change}_drc.rpt
  exec python3 scripts/flow/def_routes.py $scratch/routed.def $nets $scratch/free_after.routes --only

  # the changed nets, and each neighbour whose wires the router moved
  set before [dict create]
  set stream [open $scratch/free_before.routes]
  while {[gets $stream line] >= 0} {
    dict set before [lindex [split $line " "] 0] $line
  }
  close $stream
  set moved {}
  set in [open $scratch/free_after.routes]
  set out [open $scratch/changed.routes w]
  while {[gets $in line] >= 0} {
    set name [lindex [split $line " "] 0]
    set net [find_def_net $name]
    if {[dict exists $touched [$net getName]]} {
      puts $out $line
    } elseif {![dict exists $before $name] || [dict get $before $name] ne $line} {
      puts $out $line
      lappend moved [$net getName]
    }
  }
  close $in
  close $out
  set stream [open $build/reports/eco_${change}_moved_nets.txt w]
  puts $stream "# kept nets whose wires the router moved, generated by flow/stages/eco.tcl"
  puts $stream [join $moved \n]
  close $stream
  utl::info FLW 176 "ECO: [llength $moved] of [dict size $neighbours] neighbouring kept nets moved by the router"
  set encoded [encode_wires $scratch/changed.routes]
  set unrouted {}
  dict for {name net} $touched {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
      lappend unrouted $name
    }
  }
  if {[llength $unrouted]} {
    error "ECO $change: [llength $unrouted] changed nets without wires after the route: $unrouted"
  }
}

proc write_touched {} {
  global touched build level change
  set stream [open $build/reports/eco_${change}_nets.txt w]
  puts $stream "# nets routed again by $level $change, generated by flow/stages/eco.tcl"
  puts $stream [join [lsort [dict keys $touched]] \n]
  close $stream
}

# ECO_ROUTE_ITERATIONS cuts the route short, for a marker report
set end_iteration [expr {[info exists ::env(ECO_ROUTE_ITERATIONS)] ? $::env(ECO_ROUTE_ITERATIONS) : 64}]

# The router can stop on a pin of an untouched net that it finds no access
# point for (DRT-1231). That cell's nets then lose their wires too, and the
# route starts again, at most three times.
for {set attempt 1} {1} {incr attempt} {
  if {$route_changed} {
    write_touched
    if {$hold_kept} {
      find_neighbours
    }
    clear_untouched_guides
  }
  if {$hold_kept} {
    route_beside_held_wires
    break
  }
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $build/reports/eco_${change}_drc.rpt \
    -droute_end_iter $end_iteration -verbose 1 -or_seed 1} message]
  set log [utl::teeStringEnd]
  if {!$failed} break
  if {$attempt == 3 || ![regexp {Pin (\S+)/\S+ does not have access point} $log -> inst_name]} {
    error "ECO $change: detailed route stopped: $message"
  }
  utl::warn FLW 161 "ECO $change: no access point on $inst_name, its nets are routed again"
  global_route -start_incremental
  reroute_cell_nets $inst_name
  destroy_wires
  global_route -end_incremental
}

# A route that ends with markers left writes no database.
set stream [open $build/reports/eco_${change}_drc.rpt]
set markers [regexp -all {violation type:} [read $stream]]
close $stream
if {$markers > 0} {
  error "ECO $change: the detailed route left $markers violations ($build/reports/eco_${change}_drc.rpt)"
}
check_antennas -report_file $build/reports/eco_${change}_antenna.rpt
# Fill stays as A0 placed it, since no cell moves.
check_placement -verbose
save_stage final
write_def $build/final.def
write_verilog $build/final.v
file copy -force [file dirname $::env(ECO_START)]/final_views.txt $build/final_views.txt

# timing on extracted wires, setup at SS and hold at FF
extract_parasitics -ext_model_file $kit_rc_rules
write_spef $build/final.spef
foreach corner {SS FF} {
  read_spef -corner $corner $build/final.spef
}
set timing $build/reports/eco_${change}_timing.rpt
close [open $timing w]
foreach net_name $eco_timed_nets {
  foreach {corner delay} {SS max FF min} {
    report_checks -path_delay $delay -corner $corner -through [get_nets $net_name] \
      -fields {slew cap fanout} -digits 1 -format full_clock_expanded >> $timing
  }
}
report_placed final
