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

# Clock leaves, before the repair: register clock pins over the clock slew
# limit, and port registers clocked too early against the mean clock arrival,
# get a leaf buffer of their own near them, from the figures of
# flow/stages/clock_probe.tcl at SS and at FF on this stage's extraction
# (one corner a session). T28's sign-off read 73.5 ps of clock slew at TT on
# two registers at the far end of a trunk buffer's long wire (60 ps allowed),
# and 40 port registers up to 46.8 ps before the mean at SS (44.45 ps
# allowed), on a few leaves of the distributor's input queues and the merge
# outputs; a leaf buffer adds about 15 to 25 ps at SS. A register whose
# launched paths have less than routed_leaf_setup_keep_ps of setup slack at
# SS keeps its leaf.
source flow/lib/route_probe.tcl
proc read_clock_probe {file} {
  set rows {}
  set stream [open $file]
  while {[gets $stream line] >= 0} {
    if {[string match "#*" $line]} continue
    lappend rows [split $line "\t"]
  }
  close $stream
  if {![llength $rows]} {
    error "no clock pins in $file"
  }
  return $rows
}
# Leaf buffers: one for each group of listed pins on a net that lie within
# reach_um of the group's first pin, at the group's centre, made in the
# database (as flow/lib/route_probe.tcl does at the clock tree stage, under
# names of their own) and legalized with the repair's cells. sinks is
# {net {{iterm x y} ...}}. Returns the number of buffers.
proc buffer_clock_leaf_sinks {sinks_by_net reach_um buffer {first 0}} {
  global first_vt
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster [kit_cell $buffer $first_vt]]
  set reach [ord::microns_to_dbu $reach_um]
  set count $first
  dict for {net_name sinks} $sinks_by_net {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      error "clock net $net_name not in the database"
    }
    while {[llength $sinks]} {
      lassign [lindex $sinks 0] seed seed_x seed_y
      set group {}
      set rest {}
      foreach sink $sinks {
        lassign $sink iterm x y
        if {abs($x - $seed_x) + abs($y - $seed_y) <= $reach} {
          lappend group $sink
        } else {
          lappend rest $sink
        }
      }
      set sinks $rest
      set sum_x 0.0
      set sum_y 0.0
      foreach sink $group {
        set sum_x [expr {$sum_x + [lindex $sink 1]}]
        set sum_y [expr {$sum_y + [lindex $sink 2]}]
      }
      set leaf_net [odb::dbNet_create $block routed_leaf_${count}_net]
      set leaf [odb::dbInst_create $block $master routed_leaf_$count]
      if {$leaf_net eq "NULL" || $leaf eq "NULL"} {
        error "routed_leaf_$count already in the database"
      }
      $leaf_net setSigType CLOCK
      [$leaf findITerm A] connect $net
      [$leaf findITerm Y] connect $leaf_net
      foreach sink $group {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $leaf_net
      }
      $leaf setLocation [expr {round($sum_x / [llength $group])}] [expr {round($sum_y / [llength $group])}]
      $leaf setPlacementStatus PLACED
      incr count
    }
  }
  return [expr {$count - $first}]
}

# {pin {why ...}} for the pins that get a leaf buffer
set leaf_pins [dict create]
set leaf_figures [dict create]
set probe [dict create]
foreach corner {SS FF} {
  set rows [read_clock_probe $build/reports/${from}_clock_$corner.tsv]
  dict set probe $corner $rows
  set sums [dict create]
  foreach row $rows {
    lassign $row pin clock net x y port arrival slew launch
    dict set sums $clock [expr {[dict exists $sums $clock] ? [dict get $sums $clock] + $arrival : $arrival}]
  }
  set counts [dict create]
  foreach row $rows {
    dict incr counts [lindex $row 1]
  }
  foreach row $rows {
    lassign $row pin clock net x y port arrival slew launch instance terminal
    set mean [expr {[dict get $sums $clock] / [dict get $counts $clock]}]
    set offset [expr {$arrival - $mean}]
    if {$port && $offset < -$routed_port_early_ps} {
      dict lappend leaf_pins $pin [format "early %.1f ps at %s" $offset $corner]
    }
    if {$corner eq "SS" && $slew > $routed_clock_slew_ps} {
      dict lappend leaf_pins $pin [format "slew %.1f ps at SS" $slew]
    }
  }
}
# place, net and launch slack at SS of each pin
set pin_rows [dict create]
foreach row [dict get $probe SS] {
  dict set pin_rows [lindex $row 0] $row
}
set leaf_sinks [dict create]
set kept 0
set report [open $build/reports/5_2_repair_clock_leaves.txt w]
puts $report "# clock pins that get a leaf buffer of their own, with the reason (flow/stages/routed_repair.tcl)"
dict for {pin reasons} $leaf_pins {
  lassign [dict get $pin_rows $pin] name clock net x y port arrival slew launch instance terminal
  if {$launch < $routed_leaf_setup_keep_ps} {
    puts $report "kept $pin: [join $reasons {, }]; launch setup slack $launch ps at SS"
    incr kept
    continue
  }
  set inst [$block findInst $instance]
  if {$inst eq "NULL" || [$inst findITerm $terminal] eq "NULL"} {
    error "clock probe pin $pin ($instance $terminal) not in the database"
  }
  dict lappend leaf_sinks $net [list [$inst findITerm $terminal] $x $y]
  puts $report "buffered $pin: [join $reasons {, }]"
}
set leaf_count [buffer_clock_leaf_sinks $leaf_sinks $clock_sink_reach BUFx4]
close $report
utl::info FLW 196 "routed repair: [dict size $leaf_pins] clock pins early or slow, $kept kept for setup, $leaf_count leaf buffers"

# Late port registers: a register on a port path more than
# routed_port_late_ps after its clock's mean arrival at SS or FF gets a leaf
# buffer of its own near it, fed from its leaf buffer's input net, so that it
# skips the leaf's load and wire. That is kept where a path that it captures
# has less than routed_late_move_setup_keep_ps of setup slack at SS, or where
# its leaf is not driven by a plain buffer (a clock gate's output stays).
# R5's sign-off read write-back stream 0's beat_sent 58 ps after the mean at
# SS (44.45 ps allowed), already after the route stage. Moved straight onto
# the leaf's input net it was 14 ps early, but its clock pin, at the end of a
# long branch of that net, read 92.9 ps of slew at TT (60 ps allowed).
set late_pins [dict create]
foreach corner {SS FF} {
  set rows [dict get $probe $corner]
  set sums [dict create]
  set counts [dict create]
  foreach row $rows {
    lassign $row pin clock net x y port arrival
    dict set sums $clock [expr {[dict exists $sums $clock] ? [dict get $sums $clock] + $arrival : $arrival}]
    dict incr counts $clock
  }
  foreach row $rows {
    lassign $row pin clock net x y port arrival
    set offset [expr {$arrival - [dict get $sums $clock] / [dict get $counts $clock]}]
    if {$port && $offset > $routed_port_late_ps} {
      dict lappend late_pins $pin [format "late %.1f ps at %s" $offset $corner]
    }
  }
}
set late_moved 0
set late_sinks [dict create]
set report [open $build/reports/5_2_repair_clock_late.txt w]
puts $report "# port registers late against their clock's mean, and what was done (flow/stages/routed_repair.tcl)"
dict for {pin reasons} $late_pins {
  lassign [dict get $pin_rows $pin] name clock net x y port arrival slew launch instance terminal
  set inst [$block findInst $instance]
  if {$inst eq "NULL" || [$inst findITerm $terminal] eq "NULL"} {
    error "clock probe pin $pin ($instance $terminal) not in the database"
  }
  set iterm [$inst findITerm $terminal]
  set leaf_driver [[$iterm getNet] getFirstOutput]
  if {$leaf_driver eq "NULL"} {
    error "clock pin $pin: its net has no driver"
  }
  set leaf [$leaf_driver getInst]
  set leaf_master [[$leaf getMaster] getName]
  if {![string match BUF* $leaf_master]} {
    puts $report "kept $pin: [join $reasons {, }]; leaf driven by $leaf_master"
    continue
  }
  set leaf_inputs [lmap each [$leaf getITerms] {expr {[$each isInputSignal] ? $each : [continue]}}]
  if {[llength $leaf_inputs] != 1 || [[lindex $leaf_inputs 0] getNet] eq "NULL"} {
    error "leaf buffer [$leaf getName] of $pin has no single input net"
  }
  set upper [[lindex $leaf_inputs 0] getNet]
  set clock_pin [sta::find_pin $pin]
  if {$clock_pin eq "NULL" || $clock_pin eq ""} {
    error "clock pin $pin not found in the timing graph"
  }
  set capture ""
  foreach data [get_pins -of_objects [get_cells -of_objects $clock_pin] -filter "direction == input"] {
    if {[get_property $data lib_pin_name] in {CLK clk}} continue
    set slack [get_property $data slack_max]
    if {$slack ne "" && $slack < 1e20 && ($capture eq "" || $slack < $capture)} {
      set capture $slack
    }
  }
  if {$capture ne "" && $capture < $routed_late_move_setup_keep_ps} {
    puts $report [format "kept %s: %s; capture setup slack %.1f ps" $pin [join $reasons {, }] $capture]
    continue
  }
  dict lappend late_sinks [$upper getName] [list $iterm $x $y]
  incr late_moved
  puts $report [format "buffered %s: %s; from %s (%s) to a leaf buffer on %s; capture setup slack %s ps" $pin \
    [join $reasons {, }] [$leaf getName] $leaf_master [$upper getName] $capture]
}
close $report
set late_leaves [buffer_clock_leaf_sinks $late_sinks $clock_sink_reach BUFx4 $leaf_count]
utl::info FLW 199 "routed repair: [dict size $late_pins] port registers late, $late_moved on $late_leaves leaf buffers of their own"

# Setup-critical paths keep their cells and nets through the electrical and
# hold repairs: the nets of every path with less than routed_setup_protect_ps
# of setup slack at SS are dont_touch until both have run. In R5 the
# electrical repair put two wire buffers and the hold repair two hold buffers
# on a path into stream 0's write-back arbiter at +6.2 ps, which read
# -37.2 ps at sign-off after the detailed route.
set protected [dict create]
set protected_ends 0
set unnamed_pins 0
foreach path_end [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
                    -slack_max $routed_setup_protect_ps] {
  incr protected_ends
  # from the endpoint back to the launching clock pin
  foreach pin [[$path_end path] pins] {
    if {[catch {
      set iterm [sta::sta_to_db_pin $pin]
    }] || $iterm eq "NULL" || $iterm eq ""} {
      incr unnamed_pins
      continue
    }
    if {[[$iterm getMTerm] getName] in {CLK clk}} break
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && ![$net isDoNotTouch]} {
      dict set protected [$net getName] $net
    }
  }
}
dict for {name net} $protected {
  $net setDoNotTouch 1
}
utl::info FLW 198 "routed repair: $protected_ends endpoints under $routed_setup_protect_ps ps of setup slack, [dict size $protected] nets dont_touch ($unnamed_pins path pins not in the database)"

repair_design -max_wire_length $max_wire_length -slew_margin $routed_slew_margin_pct
utl::info FLW 191 "routed repair, after the electrical repair: [slack_figures]"

# repair_design judges a net on its Steiner estimate, which misses the
# routed wire of a net whose loads sit in a cluster far from their driver
# (T34: net25827, 73 loads 25 to 50 um away, at 296 ps at FF after the
# route, with a BUFx10). Such nets, still over the margin on the routed
# wires' extraction (at SS or FF), get a buffer at their loads' centroid
# that takes every load, where the driver keeps the setup slack asked for.
# Nets on a slice's pins are left to the slice output rules below.
set slew_target_ps [expr {$routed_slew_limit_ps * (1.0 - $routed_slew_margin_pct / 100.0)}]
set split_master [kit_cell $routed_slew_split_cell $first_vt]
set dbu [$block getDbUnitsPerMicron]
set over_nets 0
set splits {}
foreach net [get_nets *] {
  set db_net [sta::sta_to_db_net $net]
  if {[$db_net isSpecial] || [$db_net isDoNotTouch] || [$db_net getSigType] ne "SIGNAL"} continue
  set loads {}
  set driver ""
  set worst 0.0
  set sum_x 0.0
  set sum_y 0.0
  foreach pin [get_pins -quiet -of_objects $net] {
    set direction [get_property $pin direction]
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {[[$inst getMaster] isBlock]} {
      set loads {}
      break
    }
    if {$direction eq "output"} {
      set driver $pin
      continue
    }
    if {$direction ne "input"} continue
    lappend loads $pin
    foreach property {slew_max_rise slew_max_fall} {
      set slew [get_property $pin $property]
      if {[string is double -strict $slew] && $slew > $worst} {
        set worst $slew
      }
    }
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  if {$driver eq "" || [llength $loads] < 2 || $worst <= $slew_target_ps} continue
  incr over_nets
  set slack [get_property $driver slack_max]
  if {![string is double -strict $slack] || $slack < $routed_slew_split_setup_ps} continue
  set x [expr {$sum_x / [llength $loads] / $dbu}]
  set y [expr {$sum_y / [llength $loads] / $dbu}]
  set name [get_full_name $net]
  set buffer [insert_buffer -buffer_cell $split_master -net $name -load_pins $loads -location [list $x $y] \
                -buffer_name slew_split -net_name slew_split_net]
  lappend splits [list $name [llength $loads] $worst $slack [get_full_name $buffer] $x $y]
}
set report [open $build/reports/5_2_repair_slew_splits.txt w]
puts $report "# nets over $slew_target_ps ps of slew after the electrical repair, split by a $split_master at their loads' centroid (net, loads, worst slew ps, driver setup slack ps, buffer, x um, y um), written by flow/stages/routed_repair.tcl"
foreach row $splits {
  lassign $row name loads worst slack buffer x y
  puts $report [format "%s\t%d\t%.1f\t%.1f\t%s\t%.2f\t%.2f" $name $loads $worst $slack $buffer $x $y]
}
close $report
utl::info FLW 200 [format "routed repair: %d nets over %.0f ps of slew at SS or FF, %d split at their loads' centroid: %s" \
  $over_nets $slew_target_ps [llength $splits] [slack_figures]]

# The hold repair sees the scan chains' hops too: the functional constraints
# hold scan_en low, which leaves every scan input untimed, and the leaf
# buffers above move some hops' capture clock later.
unset_case_analysis [get_ports scan_en]

# Paths from the slices' outputs get routed_slice_hold_extra_ps more hold
# margin, as extra hold uncertainty on their capture clock pins: flat timing
# of T28 (the slices' own netlists and extraction) read hold on such paths
# 4.3 ps worse at FF than the top's sign-off with the slice's timing view
# (runs/top_13_t27.rst), and missed by 1.0 ps on 3 endpoints. Every capture
# pin's clock is looked up before any uncertainty is set, since each new
# uncertainty clears the arrivals.
set slice_capture [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach source [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
    set iterm [sta::sta_to_db_pin $source]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || ![$iterm isOutputSignal]} continue
    foreach endpoint [get_fanout -from $source -endpoints_only -flat] {
      set clock_pin [capture_clock_pin $endpoint]
      if {$clock_pin eq ""} continue
      set name [get_full_name $clock_pin]
      if {[dict exists $slice_capture $name]} continue
      set clocks [get_property $clock_pin clocks]
      if {[llength $clocks] != 1} continue
      dict set slice_capture $name [list $clock_pin [get_name [lindex $clocks 0]]]
    }
  }
}
# A slice output's wire may also be shorter after the detailed route that
# follows: in R5 it took a net's wire from 40.0 ps to 7.5 ps at FF, and a
# merge-buffer flop that the repair saw at +21.5 ps of hold read -10.0 ps.
# So the hold repair counts at most routed_slice_wire_trust_ps of a slice
# output's wire: each capture pin behind a load whose wire from the slice
# output is longer at FF gets the excess as more hold margin.
set wire_extra [dict create]
set long_wires 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach source [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
    set iterm [sta::sta_to_db_pin $source]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || ![$iterm isOutputSignal]} continue
    set source_rise [get_property $source arrival_min_rise]
    set source_fall [get_property $source arrival_min_fall]
    if {$source_rise eq "" || $source_fall eq ""} continue
    foreach load [get_pins -of_objects [get_nets -of_objects $source] -filter "direction == input"] {
      set load_rise [get_property $load arrival_min_rise]
      set load_fall [get_property $load arrival_min_fall]
      if {$load_rise eq "" || $load_fall eq ""} continue
      set wire [expr {min($load_rise - $source_rise, $load_fall - $source_fall)}]
      set excess [expr {$wire - $routed_slice_wire_trust_ps}]
      if {$excess <= 0} continue
      incr long_wires
      if {[capture_clock_pin $load] ne ""} {
        set endpoints [list $load]
      } else {
        set endpoints [get_fanout -from $load -endpoints_only -flat]
      }
      foreach endpoint $endpoints {
        set clock_pin [capture_clock_pin $endpoint]
        if {$clock_pin eq ""} continue
        set name [get_full_name $clock_pin]
        if {![dict exists $slice_capture $name]} continue
        if {![dict exists $wire_extra $name] || [dict get $wire_extra $name] < $excess} {
          dict set wire_extra $name $excess
        }
      }
    }
  }
}
set report [open $build/reports/5_2_repair_slice_wires.txt w]
puts $report "# capture clock pins behind slice outputs whose wire at FF is over $routed_slice_wire_trust_ps ps, with the excess as more hold margin (ps), written by flow/stages/routed_repair.tcl"
dict for {name excess} $wire_extra {
  puts $report [format "%s\t%.1f" $name $excess]
}
close $report
utl::info FLW 195 "routed repair: $long_wires slice output loads with wires over $routed_slice_wire_trust_ps ps at FF, [dict size $wire_extra] capture clock pins with more hold margin"

dict for {name entry} $slice_capture {
  lassign $entry clock_pin clock
  set extra [expr {$routed_slice_hold_extra_ps + ([dict exists $wire_extra $name] ? [dict get $wire_extra $name] : 0)}]
  set_clock_uncertainty -setup [clock_uncertainty_ps $clock setup] $clock_pin
  set_clock_uncertainty -hold [expr {[clock_uncertainty_ps $clock hold] + $extra}] $clock_pin
}
utl::info FLW 197 "routed repair: [dict size $slice_capture] capture clock pins behind the slices' outputs with $routed_slice_hold_extra_ps ps more hold margin"

set budget [expr {[info exists routed_hold_buffer_percent] ? $routed_hold_buffer_percent : 5}]
set margin [expr {[info exists routed_hold_margin] ? $routed_hold_margin : $hold_margin}]
set keep [expr {[info exists routed_setup_margin] ? $routed_setup_margin : 0}]
if {[catch {repair_timing -hold -hold_margin $margin -setup_margin $keep -max_buffer_percent $budget} message]} {
  utl::warn FLW 151 "routed hold repair stopped at $budget% of the cells in buffers: $message"
}
utl::info FLW 192 "routed repair, after the hold repair (estimated wires on new nets): [slack_figures]"
dict for {name net} $protected {
  $net setDoNotTouch 0
}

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
