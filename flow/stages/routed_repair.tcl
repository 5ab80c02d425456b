# Repair on the routed database, against its extracted wires: electrical
# limits, hold and setup, then an incremental global route and a detailed
# route of the nets whose pins changed or moved. Writes 5_2_repair.odb.
source flow/lib/load.tcl
source flow/lib/report.tcl

load_stage 5_route SS_FF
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

# one set of RC rules serves both corners
extract_parasitics -ext_model_file $kit_rc_rules
write_spef $build/reports/5_2_repair_before.spef
foreach corner {SS FF} {
  read_spef -corner $corner $build/reports/5_2_repair_before.spef
}
report_timing_stage 5_2_repair_before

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
repair_timing -setup -repair_tns 100 -max_passes 10
set budget [expr {[info exists routed_hold_buffer_percent] ? $routed_hold_buffer_percent : 5}]
if {[catch {repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $budget} message]} {
  utl::warn FLW 151 "routed hold repair stopped at $budget% of the cells in buffers: $message"
}

# Cells that repair left alone are locked while the new and resized ones are
# legalized, so that no routed net moves under its wires.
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

# Nets whose pins changed, or whose cells moved or changed size, lose their
# wires and are routed again.
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  if {![dict exists $places_before $name] || [dict get $places_before $name] ne $now} {
    lappend moved $inst
  }
}
set dirty [dict create]
foreach inst $moved {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set dirty [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    dict set dirty $name $net
  }
}
set rewired 0
dict for {name net} $dirty {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rewired
  }
}
utl::info FLW 152 "routed repair: [llength $moved] cells new or changed, [dict size $dirty] nets to route again ($rewired had wires)"
global_route -end_incremental

# The routed database keeps the global route's guides on every net, and the
# detailed router takes every net with guides as one to route, so T24 routed
# the whole top again. Only the nets without wires keep their guides.
set cleared 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL" && [llength [$net getGuides]]} {
    $net clearGuides
    incr cleared
  }
}
utl::info FLW 154 "routed repair: guides cleared on $cleared routed nets"

detailed_route \
  -output_drc $build/reports/5_2_repair_drc.rpt -droute_end_iter 64 -verbose 1 -or_seed 1
check_antennas -report_file $build/reports/5_2_repair_antenna.rpt

extract_parasitics -ext_model_file $kit_rc_rules
report_placed 5_2_repair
save_stage 5_2_repair
