# Repair on the routed database, against its extracted wires: electrical
# limits and hold, with new buffers legalized among the locked cells of the
# routed database, then a detailed route of the whole level along its global
# route. Writes 5_2_repair.odb.
#
# The detailed route keeps no wire of the routed database. Run T24 (detailed
# route of only the changed nets beside the kept wires) read 1.5 million
# violations in its first pass, and a change of 47 nets on T26's final
# database stood at 1,375 metal spacing violations on M1 and M2 in its second
# pass (runs/top_08_routed_repair.rst, runs/top_12_t26.rst). Here every net
# keeps the global route's guides of the routed database, and only the nets
# that the repair changed get new guides, from an incremental global route:
# the detailed router then starts from nothing along guides that are almost
# all the ones that it routed before, as the route stage's own detailed
# route does. Filler and decap cells go in before the detailed route, so that
# it sees the decaps' M1 shapes (in the final stage, after routing, they stood
# beside routed pins that the router had not checked against them).
#
# The extraction comes from a session of its own (flow/stages/extract.tcl,
# <stage>.spef): path ends searched after an in-session extraction stopped
# OpenSTA with a segmentation fault.
source flow/lib/load.tcl
source flow/lib/report.tcl

set from [expr {[info exists routed_repair_from] ? $routed_repair_from : "5_route"}]
load_stage $from SS_FF
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints
source flow/$level/clock.tcl
set_kit_dont_use
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
if {[info exists ::env(THREADS)]} {
  set_thread_count $::env(THREADS)
}

set spef $build/$from.spef
if {![file exists $spef]} {
  error "no extraction $spef of the routed database"
}
foreach corner {SS FF} {
  read_spef -corner $corner $spef
}
proc slack_figures {} {
  return [format "setup %.1f ps, hold %.1f ps" \
    [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::worst_slack_cmd min]}]]
}
utl::info FLW 190 "routed repair, before: [slack_figures]"

# pins of every signal net, and every cell's place, before the repair
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set pins_before [$net getName] [net_pins $net]
}
set places_before [dict create]
foreach inst [$block getInsts] {
  dict set places_before [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

remove_fillers
global_route -start_incremental
repair_design -max_wire_length $max_wire_length
utl::info FLW 191 "routed repair, after the electrical repair: [slack_figures]"
set budget [expr {[info exists routed_hold_buffer_percent] ? $routed_hold_buffer_percent : 5}]
set margin [expr {[info exists routed_hold_margin] ? $routed_hold_margin : $hold_margin}]
set keep [expr {[info exists routed_setup_margin] ? $routed_setup_margin : 0}]
if {[catch {repair_timing -hold -hold_margin $margin -setup_margin $keep -max_buffer_percent $budget} message]} {
  utl::warn FLW 151 "routed hold repair stopped at $budget% of the cells in buffers: $message"
}
utl::info FLW 192 "routed repair, after the hold repair (estimated wires on new nets): [slack_figures]"

# Cells that repair left alone are locked while the new and resized ones are
# legalized, so that no routed net moves under its guides.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $places_before $name]
      && [lindex [dict get $places_before $name] 3] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  if {![dict exists $places_before $name] || [dict get $places_before $name] ne $now} {
    incr moved
  }
}
set changed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    incr changed
  }
}
global_route -end_incremental
utl::info FLW 152 "routed repair: $moved cells new or changed, $changed nets with new pins"

# fillers and decaps, then every signal wire goes, the guides stay
set fillers {}
foreach vt $vt_list {
  foreach cell $kit_fillers {
    lappend fillers [kit_cell $cell $vt]
  }
}
filler_placement $fillers
global_connect
check_placement -verbose
set destroyed 0
set unguided {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [llength [$net getGuides]] == 0} {
    lappend unguided [$net getName]
  }
}
utl::info FLW 153 "routed repair: wires of $destroyed nets removed, [llength $unguided] nets with pins and no guide"
if {[llength $unguided]} {
  utl::warn FLW 155 "routed repair: nets without guides: [lrange $unguided 0 19]"
}

detailed_route \
  -output_drc $build/reports/5_2_repair_drc.rpt -droute_end_iter 64 -verbose 1 -or_seed 1
check_antennas -report_file $build/reports/5_2_repair_antenna.rpt
save_stage 5_2_repair
