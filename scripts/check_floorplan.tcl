# Floorplan targets on the placed database and the flow's settings.
# Run by openroad with LEVEL and BUILD_DIR set; exits 1 on any miss.
source flow/lib/load.tcl

set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "3_place"}]
load_stage $stage
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set results {}

proc check {name ok detail} {
  lappend ::results [list $name $ok $detail]
}

proc um {value} {
  return [ord::dbu_to_microns $value]
}

set die [$block getDieArea]
set die_x0 [um [$die xMin]]
set die_y0 [um [$die yMin]]
set die_x1 [um [$die xMax]]
set die_y1 [um [$die yMax]]
set tolerance 0.5

# pins by edge
proc pin_edges {} {
  global block die_x0 die_y0 die_x1 die_y1 tolerance
  set edges {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} continue
    set box [$bterm getBBox]
    set edge none
    if {abs([um [$box yMax]] - $die_y1) < $tolerance} {
      set edge north
    } elseif {abs([um [$box yMin]] - $die_y0) < $tolerance} {
      set edge south
    } elseif {abs([um [$box xMin]] - $die_x0) < $tolerance} {
      set edge west
    } elseif {abs([um [$box xMax]] - $die_x1) < $tolerance} {
      set edge east
    }
    dict set edges [$bterm getName] [list $edge [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
  return $edges
}

# highest layer of every signal pin
proc top_pin_layer {} {
  set top 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        set level [[$box getTechLayer] getRoutingLevel]
        set top [expr {max($top, $level)}]
      }
    }
  }
  return $top
}

set max_level [[$tech findLayer $max_layer] getRoutingLevel]
check "routing layers: flow setting" [expr {$max_layer eq [dict get {rop_slice M6 rop_top M7} $level]}] \
  "max_layer $max_layer"
check "routing layers: pins at or below $max_layer" [expr {[top_pin_layer] <= $max_level}] \
  "highest pin layer M[top_pin_layer]"

set core_area [expr {[um [[$block getCoreArea] dx]] * [um [[$block getCoreArea] dy]]}]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} continue
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100.0 * $used / $core_area}]

if {$level eq "rop_slice"} {
  # The outline was fixed at RTL freeze for 52% utilization; repair and the
  # clock tree may add a point or two.
  check "utilization near 52%" [expr {abs($utilization - 52.0) <= 2.0}] [format "%.1f%%" $utilization]

  # outline 3:2, long edge horizontal
  set ratio [expr {($die_x1 - $die_x0) / ($die_y1 - $die_y0)}]
  check "outline 3:2, long edge horizontal" [expr {abs($ratio - 1.5) < 0.015}] [format "%.1f x %.1f um, ratio %.3f" \
    [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}] $ratio]

  # every pin on the north edge
  set off {}
  dict for {name pin} [pin_edges] {
    if {[lindex $pin 0] ne "north"} {
      lappend off $name
    }
  }
  check "pins on the north edge" [expr {[llength $off] == 0}] "[llength $off] elsewhere [lrange $off 0 4]"

  # SRAM row: lane pairs mirrored, pins facing the lane channel, on the south core edge
  set srams {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
      lappend srams [$inst getName]
    }
  }
  set srams [lsort -dictionary $srams]
  set core_y0 [um [[$block getCoreArea] yMin]]
  set faults {}
  for {set lane 0} {$lane < [llength $srams] / 2} {incr lane} {
    set west [$block findInst [lindex $srams [expr {2 * $lane}]]]
    set east [$block findInst [lindex $srams [expr {2 * $lane + 1}]]]
    set channel [expr {[um [[$east getBBox] xMin]] - [um [[$west getBBox] xMax]]}]
    if {[$west getOrient] ne "MY" || [$east getOrient] ne "R0"} {
      lappend faults "lane $lane orientations [$west getOrient] [$east getOrient]"
    }
    if {$channel < 8.0 || $channel > 14.0} {
      lappend faults [format "lane %d channel %.2f um" $lane $channel]
    }
    foreach inst [list $west $east] {
      if {[um [[$inst getBBox] yMin]] - $core_y0 > 0.1} {
        lappend faults "[$inst getName] not on the south core edge"
      }
    }
  }
  check "SRAM lane pairs mirrored about their channel" \
    [expr {[llength $srams] == 2 * $lanes && [llength $faults] == 0}] \
    "[llength $srams] SRAMs; $faults"
} else {
  # slices: lower row R0 west to east, upper row MX, channels at most 12 um
  set rows {lower {} upper {}}
  set faults {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "rop_slice"} continue
    regexp {(\d+)$} [$inst getName] -> index
    set row [expr {$index < 4 ? "lower" : "upper"}]
    set want [expr {$index < 4 ? "R0" : "MX"}]
    if {[$inst getOrient] ne $want} {
      lappend faults "[$inst getName] [$inst getOrient]"
    }
    dict lappend rows $row [list [um [[$inst getBBox] xMin]] [um [[$inst getBBox] xMax]] $index]
  }
  set widest 0.0
  dict for {row slices} $rows {
    set slices [lsort -real -index 0 $slices]
    set order [lmap slice $slices {lindex $slice 2}]
    if {$order ne [lsort -integer $order]} {
      lappend faults "$row row order $order"
    }
    for {set i 1} {$i < [llength $slices]} {incr i} {
      set gap [expr {[lindex $slices $i 0] - [lindex $slices [expr {$i - 1}] 1]}]
      set widest [expr {max($widest, $gap)}]
    }
  }
  check "slice rows: u_slice0-3 R0 west to east, u_slice4-7 MX" [expr {[llength $faults] == 0}] $faults
  check "channels between slices at most 12 um" [expr {$widest <= 12.0 + 1e-6}] [format "widest %.2f um" $widest]

  # keep-out: 40 x 40 um at the northeast corner, on every layer, and empty
  set x0 [ord::microns_to_dbu [expr {$die_x1 - $keepout_size}]]
  set y0 [ord::microns_to_dbu [expr {$die_y1 - $keepout_size}]]
  set x1 [$die xMax]
  set y1 [$die yMax]
  set placement 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] <= $x0 && [$box yMin] <= $y0 && [$box xMax] >= $x1 && [$box yMax] >= $y1} {
      set placement 1
    }
  }
  set blocked {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMin] <= $x0 && [$box yMin] <= $y0 && [$box xMax] >= $x1 && [$box yMax] >= $y1} {
      lappend blocked [[$box getTechLayer] getName]
    }
  }
  set missing {}
  foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getName] ni $blocked} {
      lappend missing [$layer getName]
    }
  }
  set intruders {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMax] > $x0 && [$box yMax] > $y0} {
      lappend intruders [$inst getName]
    }
  }
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box xMax] > $x0 && [$box yMax] > $y0 && [$box xMin] < $x1 && [$box yMin] < $y1} {
          lappend intruders "[$net getName] wire"
          break
        }
      }
    }
  }
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] > $x0 && [$box yMax] > $y0} {
      lappend intruders "row [$row getName]"
    }
  }
  check "keep-out placement blockage" $placement "[expr {$keepout_size}] um square"
  check "keep-out obstructs every routing layer" [expr {[llength $missing] == 0}] "missing: $missing"
  check "keep-out empty" [expr {[llength $intruders] == 0}] "[llength $intruders] [lrange $intruders 0 4]"

  # pin sides
  set slice_width [um [[[ord::get_db] findMaster rop_slice] getWidth]]
  set channel_x0 [expr {$west_strip + 2 * $slice_width + $slice_channel}]
  set faults {}
  dict for {name pin} [pin_edges] {
    lassign $pin edge px0 py0 px1 py1
    if {[string match quad* $name]} {
      set want west
    } elseif {[string match wb* $name]} {
      set want east
      if {$py1 > $die_y1 - $keepout_size} {
        lappend faults "$name beside the keep-out"
      }
    } else {
      set want south
      if {$edge eq "south" && ($px0 < $channel_x0 || $px1 > $channel_x0 + $slice_channel)} {
        lappend faults "$name outside the channel between columns 1 and 2"
      }
    }
    if {$edge ne $want} {
      lappend faults "$name on $edge"
    }
  }
  check "pin sides: quad west, wb east, register, clock, reset and scan south" \
    [expr {[llength $faults] == 0}] "[llength $faults] [lrange $faults 0 4]"
}

# SLVT share: at most 32% of the level's standard cells (fillers, decaps,
# taps and ties left out)
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [string match TIE* [$master getName]]} continue
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
set slvt_pct [expr {100.0 * $slvt / max($cells, 1)}]
check "SLVT at most 32% of cells" [expr {$slvt_pct <= 32.0}] [format "%.1f%% of %d" $slvt_pct $cells]

# scan: every register a scan flop with its enable on the scan port, and the
# flow's chain plan; once the chains are stitched on the built tree, every
# scan input on a chain and the level's chains listed
set plain {}
set off_enable {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master]} {
    lappend plain [$inst getName]
  }
  if {[string match SDFH* $master] || [string match ICG* $master]} {
    # a buffered enable is fine; a floating or tied one is not
    set net [[$inst findITerm SE] getNet]
    set tied [expr {$net eq "NULL"}]
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
          set tied 1
        }
      }
    }
    if {$tied} {
      lappend off_enable [$inst getName]
    }
  }
}
check "scan: every register a scan flop" [expr {[llength $plain] == 0}] "[llength $plain] plain [lrange $plain 0 2]"
check "scan: enables on the scan port" [expr {[llength $off_enable] == 0}] "[llength $off_enable] off [lrange $off_enable 0 2]"
source flow/lib/dft.tcl
set planned 0
foreach {domain count} [dict get [scan_plan] chains] {
  incr planned $count
}
set expected [dict get {rop_slice 8 rop_top 16} $level]
check "scan: $expected chains planned" [expr {$planned == $expected}] "[dict get [scan_plan] chains]"

if {[regexp {^[123]_} $stage]} {
  puts "skip scan: chains are stitched on the built clock tree, after $stage"
} else {
  set unstitched {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm SI] getNet]
    set tied 1
    if {$net ne "NULL"} {
      set tied 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
          set tied 1
        }
      }
    }
    if {$tied} {
      lappend unstitched [$inst getName]
    }
  }
  check "scan: flops stitched" [expr {[llength $unstitched] == 0}] "[llength $unstitched] on a tie or open [lrange $unstitched 0 2]"
  set chain_file $build/reports/scan_chains.tsv
  set chains -1
  if {[file exists $chain_file]} {
    set stream [open $chain_file]
    set chains [expr {[llength [split [string trim [read $stream]] \n]] - 1}]
    close $stream
  }
  check "scan: $expected chains listed" [expr {$chains == $expected}] "$chains in $chain_file"

  # Each scan input starts exactly one chain: through buffers it reaches the SI
  # pin of a scan flop or, at the top, a scan_en gate in front of a slice's
  # scan_in pin. The top's functional constraints cut the paths from the scan
  # inputs on this, since with scan_en low neither captures them.
  source scripts/scan_reach.tcl
  set inputs 0
  set to_flops 0
  set to_slices 0
  set stray {}
  foreach bterm [$block getBTerms] {
    if {![string match scan_in* [$bterm getName]]} continue
    incr inputs
    set ends [scan_reach [$bterm getNet]]
    set kinds [lmap end $ends {lindex $end 0}]
    if {$kinds eq "si"} {
      incr to_flops
    } elseif {$kinds eq "slice"} {
      incr to_slices
    } elseif {![llength $ends]} {
      lappend stray "[$bterm getName] to nothing"
    } else {
      lappend stray "[$bterm getName] to [join [lmap end $ends {lindex $end 1}] {, }]"
    }
  }
  check "scan: each scan input on one SI pin or scan_en gate" \
    [expr {$inputs == $expected && [llength $stray] == 0}] \
    "$inputs inputs, $to_flops to a flop, $to_slices through a gate to a slice, [llength $stray] other [join [lrange $stray 0 2] {; }]"
}

set failed 0
foreach result $results {
  lassign $result name ok detail
  puts [format "%-4s %-62s %s" [expr {$ok ? "ok" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr failed
  }
}
puts [format "floorplan %s on %s: utilization %.1f%%, %d of %d checks failed" $level $stage $utilization $failed [llength $results]]
if {$failed} {
  exit 1
}
