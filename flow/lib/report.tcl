# Stage reports: timing, area, cells by Vt, layout picture

proc report_file {stage what} {
  return $::build/reports/${stage}_$what.rpt
}

# Standard cells by Vt, welltaps left out. Tie cells are counted apart: until
# the chains are stitched every scan input has its own.
proc cell_counts {} {
  set counts [dict create cells 0 area 0.0 LVT 0 RVT 0 SLVT 0 macros 0 macro_area 0.0 flops 0 clock_gates 0 ties 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
      dict incr counts macros
      dict set counts macro_area [expr {[dict get $counts macro_area] + $area}]
      continue
    }
    set name [$master getName]
    if {[string match TIE* $name]} {
      dict incr counts ties
      continue
    }
    if {[$master getType] ne "CORE"} continue
    dict incr counts cells
    dict set counts area [expr {[dict get $counts area] + $area}]
    if {[string match *_ASAP7_75t_SL $name]} {
      dict incr counts SLVT
    } elseif {[string match *_ASAP7_75t_L $name]} {
      dict incr counts LVT
    } else {
      dict incr counts RVT
    }
    if {[string match SDFH* $name]} {
      dict incr counts flops
    } elseif {[string match ICG* $name]} {
      dict incr counts clock_gates
    }
  }
  return $counts
}

proc core_area_um2 {} {
  set core [[ord::get_db_block] getCoreArea]
  return [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
}

# Cells, taps and macros over the core; filler and decap cells left out
proc utilization_pct {} {
  set used 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![$inst isPlaced]} continue
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} continue
    set used [expr {$used + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  return [expr {100.0 * $used / [core_area_um2]}]
}

proc write_summary {stage values} {
  set stream [open [report_file $stage summary] w]
  dict for {key value} $values {
    puts $stream [format "%-16s %s" $key $value]
  }
  close $stream
  puts [format "%s: %s" $stage $values]
}

proc report_floorplan {stage} {
  set counts [cell_counts]
  set stream [open [report_file $stage macros] w]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    puts $stream [format "%-60s %-4s %9.3f %9.3f %9.3f %9.3f" [$inst getName] [$inst getOrient] \
      [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
      [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
  }
  close $stream
  write_summary $stage [dict create \
    core_um2 [format %.1f [core_area_um2]] \
    cells [dict get $counts cells] \
    macros [dict get $counts macros] \
    cell_area_um2 [format %.1f [dict get $counts area]] \
    util_pct [format %.1f [expr {100.0 * ([dict get $counts area] + [dict get $counts macro_area]) / [core_area_um2]}]]]
  save_layout_image $stage
}

proc report_timing_stage {stage} {
  set stream [report_file $stage timing]
  report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew cap input_pins fanout} -digits 1 > $stream
  report_checks -path_delay min -group_path_count 5 -digits 1 >> $stream
  report_check_types -max_slew -max_capacitance -max_fanout -violators > [report_file $stage electrical]
  report_tns -digits 1 > [report_file $stage tns]
  report_wns -digits 1 >> [report_file $stage tns]
}

proc report_placed {stage {extra {}}} {
  report_timing_stage $stage
  set counts [cell_counts]
  set cells [dict get $counts cells]
  set values [dict create \
    wns_ps [format %.1f [expr {1e12 * [sta::worst_slack_cmd max]}]] \
    tns_ps [format %.1f [expr {1e12 * [sta::total_negative_slack_cmd max]}]] \
    hold_ps [format %.1f [expr {1e12 * [sta::worst_slack_cmd min]}]] \
    util_pct [format %.1f [utilization_pct]] \
    cell_area_um2 [format %.1f [dict get $counts area]] \
    cells $cells \
    ties [dict get $counts ties] \
    flops [dict get $counts flops] \
    clock_gates [dict get $counts clock_gates] \
    slvt_pct [format %.1f [expr {100.0 * [dict get $counts SLVT] / max($cells, 1)}]] \
    lvt_pct [format %.1f [expr {100.0 * [dict get $counts LVT] / max($cells, 1)}]] \
  ]
  write_summary $stage [dict merge $values $extra]
  save_layout_image $stage
}

# Paths that keep slack for a later metal-only change, each with its
# worst setup slack against the reserve
proc report_reserved_paths {stage} {
  if {![info exists ::reserved_paths]} {
    return {}
  }
  set figures {}
  foreach {name path} $::reserved_paths {
    set from [get_cells [dict get $path from]]
    set to [get_cells [dict get $path to]]
    report_checks -path_delay max -from $from -to $to -fields {fanout} -digits 1 > [report_file $stage $name]
    set ends [find_timing_paths -path_delay max -from $from -to $to]
    set slack [expr {[llength $ends] ? 1e12 * [[lindex $ends 0] slack] : "none"}]
    dict set figures ${name}_slack_ps [format %.1f $slack]
    if {$slack eq "none" || $slack < [dict get $path slack_ps]} {
      utl::warn FLW 111 "$name path keeps $slack ps, short of [dict get $path slack_ps] ps"
    }
  }
  return $figures
}

# Layout picture, kept small for the run records. With a heat map, routing
# usage per region is drawn over the cell outlines.
proc save_layout_image {stage {heat_map ""}} {
  global build vt_list macro_views kit_tech_lef
  set def $build/reports/$stage.def
  write_def $def
  set lefs [list $kit_tech_lef]
  foreach vt $vt_list {
    lappend lefs [kit_cell_lef $vt]
  }
  foreach {macro view} $macro_views {
    lappend lefs [dict get $view lef]
  }
  set ::env(HEAT_MAP) $heat_map
  set ::env(IMAGE_LAYERS) $::image_layers
  # The picture is a record, not a check: a Python without klayout costs the
  # picture and a warning, never the stage.
  if {[catch {exec $::env(PYTHON_EXE) scripts/flow/layout_image.py $build/reports/$stage.png $def {*}$lefs} message]} {
    utl::warn FLW 112 "no picture for $stage: $message"
  }
  unset ::env(HEAT_MAP)
  file delete $def
}

# Global route with its overflow and a map of routing usage from the guides
proc route_globally {stage} {
  global build
  set guides $build/reports/$stage.guide
  utl::teeStringBegin
  global_route -allow_congestion -congestion_iterations 30 -verbose -guide_file $guides \
    -congestion_report_file $build/reports/${stage}_congestion.rpt
  set log [utl::teeStringEnd]
  set overflow 0
  regexp {\nTotal\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $log -> overflow

  set layers {}
  foreach {match name usage} [regexp -all -inline {\n(M\d)\s+\d+\s+\d+\s+([\d.]+)%} $log] {
    if {$usage > 0} {
      set pitch [ord::dbu_to_microns [[[ord::get_db_tech] findLayer $name] getPitch]]
      lappend layers $name:$pitch:$usage
    }
  }
  set blocked $build/reports/${stage}_blocked.txt
  set stream [open $blocked w]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set box [$inst getBBox]
    set obstructed {}
    foreach obstruction [$master getObstructions] {
      set layer [$obstruction getTechLayer]
      if {$layer ne "NULL" && [$layer getName] ni $obstructed} {
        lappend obstructed [$layer getName]
        puts $stream [format "%s %.3f %.3f %.3f %.3f" [$layer getName] [ord::dbu_to_microns [$box xMin]] \
          [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
      }
    }
  }
  close $stream
  set def $build/reports/$stage.def
  write_def $def
  exec python3 scripts/flow/congestion_map.py $guides $def $blocked 5.0 {*}$layers > $build/reports/${stage}_usage.map
  file delete $def $guides $blocked
  save_layout_image ${stage}_usage $build/reports/${stage}_usage.map
  return $overflow
}
