# Spare cells on a placed database against the specification's targets.
# Run by openroad with LEVEL and BUILD_DIR set; exits 1 on any miss.
source flow/lib/load.tcl
source flow/$level/eco.tcl

set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "3_place"}]
load_stage $stage
set block [ord::get_db_block]
set results {}

# the specification's limits
set area_pct_min 2.0
set reach_max 15.0
set change1_reach_max 5.0

proc check {name ok detail} {
  lappend ::results [list $name $ok $detail]
}

proc um {value} {
  return [expr {$value / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc kind_of {cell} {
  regsub {_ASAP7_75t_[A-Z]+$} $cell {} kind
  return $kind
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc faults_text {faults} {
  set text [expr {[llength $faults] == 1 ? "1 fault" : "[llength $faults] faults"}]
  if {[llength $faults]} {
    append text ": [join [lrange $faults 0 3] {, }]"
  }
  return $text
}

proc driver_of {net} {
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The port behind a pin, through buffers and inverters only
proc source_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 1000 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# spares by group and kind
set kinds [lmap cell $spare_cluster {kind_of $cell}]
set spares [dict create]
set group {}
set ties {}
set flops {}
set gates {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} continue
  set master [$inst getMaster]
  if {[string match TIE* [$master getName]]} {
    lappend ties $inst
    continue
  }
  if {[$master isSequential]} {
    lappend flops $inst
  } else {
    lappend gates $inst
  }
  if {[string match spare_change1_* $name]} {
    lappend group $inst
  } else {
    dict lappend spares [kind_of [$master getName]] $inst
  }
}

# area
# Spare gates and flops, the Change 1 group included, over every standard
# cell of the level with the spares and without welltaps, tie cells and
# macros, as the stage reports count cell area.
set cell_area 0.0
set spare_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} continue
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match spare_* [$inst getName]]} {
    set spare_area [expr {$spare_area + $area}]
  }
}
set share [expr {$cell_area > 0 ? 100.0 * $spare_area / $cell_area : 0.0}]
check "spare area at least ${area_pct_min}% of standard-cell area" [expr {$share >= $area_pct_min}] \
  [format "%.1f of %.1f um2, %.2f%%, %d gates and %d flops" $spare_area $cell_area $share [llength $gates] [llength $flops]]

# reach
# Points every micron along the centre line of every row, outside macros and
# placement blockages, to the centre of the nearest spare of each kind.
set blocked {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set bin [ord::microns_to_dbu $reach_max]
set bins [dict create]
foreach kind $kinds {
  set kind_bins [dict create]
  if {[dict exists $spares $kind]} {
    foreach inst [dict get $spares $kind] {
      lassign [center $inst] x y
      dict lappend kind_bins [expr {int($x) / $bin}],[expr {int($y) / $bin}] [list $x $y]
    }
  }
  dict set bins $kind $kind_bins
}

# Nearest squared distance in a kind's bins, from rings growing until no
# farther bin can hold a nearer spare. Beyond four bins (60 um) it is Inf.
proc nearest {kind_bins x y} {
  global bin
  set bx [expr {int($x) / $bin}]
  set by [expr {int($y) / $bin}]
  set best Inf
  for {set ring 1} {$ring <= 4} {incr ring} {
    for {set dx -$ring} {$dx <= $ring} {incr dx} {
      for {set dy -$ring} {$dy <= $ring} {incr dy} {
        if {$ring > 1 && abs($dx) < $ring && abs($dy) < $ring} continue
        set key [expr {$bx + $dx}],[expr {$by + $dy}]
        if {![dict exists $kind_bins $key]} continue
        foreach spare [dict get $kind_bins $key] {
          set ex [expr {[lindex $spare 0] - $x}]
          set ey [expr {[lindex $spare 1] - $y}]
          set best [expr {min($best, $ex * $ex + $ey * $ey)}]
        }
      }
    }
    if {$best <= double($ring * $bin) * $ring * $bin} {
      return $best
    }
  }
  return $best
}

set step [ord::microns_to_dbu 1.0]
set points 0
foreach kind $kinds {
  dict set worst $kind [list -1 0 0]
  dict set over $kind 0
}
set limit [expr {double($bin) * $bin}]
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set cuts {}
  foreach other $blocked {
    lassign $other bx0 by0 bx1 by1
    if {$y > $by0 && $y < $by1} {
      lappend cuts [list $bx0 $bx1]
    }
  }
  for {set x [expr {[$box xMin] + $step / 2}]} {$x < [$box xMax]} {incr x $step} {
    set free 1
    foreach cut $cuts {
      if {$x > [lindex $cut 0] && $x < [lindex $cut 1]} {
        set free 0
        break
      }
    }
    if {!$free} continue
    incr points
    foreach kind $kinds {
      set kind_bins [dict get $bins $kind]
      set squared [expr {[dict size $kind_bins] ? [nearest $kind_bins $x $y] : "Inf"}]
      if {$squared > $limit} {
        dict incr over $kind
      }
      if {$squared > [lindex [dict get $worst $kind] 0]} {
        dict set worst $kind [list $squared $x $y]
      }
    }
  }
}
foreach kind $kinds {
  lassign [dict get $worst $kind] squared x y
  set count [expr {[dict exists $spares $kind] ? [llength [dict get $spares $kind]] : 0}]
  if {$squared eq "Inf" || $squared < 0} {
    set detail [format "%d spares, worst beyond %.0f um, %d of %d points beyond" $count \
      [expr {4 * $reach_max}] [dict get $over $kind] $points]
    set ok 0
  } else {
    set distance [um [expr {sqrt($squared)}]]
    set ok [expr {$points > 0 && [dict get $over $kind] == 0}]
    set detail [format "%d spares, worst %.2f um at (%.1f, %.1f), %d of %d points beyond" $count $distance \
      [um $x] [um $y] [dict get $over $kind] $points]
  }
  check "row points within $reach_max um of a spare $kind" $ok $detail
}

# Change 1 group, against the centroid of the FIFO head's coverage registers
if {[info exists spare_change1_group]} {
  set have [dict create]
  foreach inst $group {
    dict incr have [kind_of [[$inst getMaster] getName]]
  }
  set short {}
  foreach {kind count} $spare_change1_group {
    set found [expr {[dict exists $have $kind] ? [dict get $have $kind] : 0}]
    if {$found < $count} {
      lappend short "$count $kind ($found)"
    }
  }
  set detail "[llength $group] cells"
  dict for {kind count} $have {
    append detail ", $count $kind"
  }
  if {[llength $short]} {
    append detail "; short of [join $short {, }]"
  }
  check "Change 1 group complete" [expr {[llength $group] > 0 && [llength $short] == 0}] $detail

  lassign $spare_change1_head base first last
  set head {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential]} continue
    set name [string map {\\ {}} [$inst getName]]
    if {[string match "${base}\\\[*" $name] && [scan [string range $name [string length $base] end] {[%d]} bit] == 1 \
        && $bit >= $first && $bit <= $last} {
      lappend head [center $inst]
    }
  }
  set bits [expr {$last - $first + 1}]
  if {[llength $head] != $bits || ![llength $group]} {
    check "Change 1 group within $change1_reach_max um of the FIFO head" 0 \
      "[llength $head] of $bits registers $base\[$last:$first\], [llength $group] group cells"
  } else {
    set sum_x 0.0
    set sum_y 0.0
    foreach point $head {
      set sum_x [expr {$sum_x + [lindex $point 0]}]
      set sum_y [expr {$sum_y + [lindex $point 1]}]
    }
    set anchor_x [expr {$sum_x / $bits}]
    set anchor_y [expr {$sum_y / $bits}]
    set farthest 0.0
    foreach inst $group {
      lassign [center $inst] x y
      set farthest [expr {max($farthest, hypot($x - $anchor_x, $y - $anchor_y))}]
    }
    set spread 0.0
    foreach point $head {
      set spread [expr {max($spread, hypot([lindex $point 0] - $anchor_x, [lindex $point 1] - $anchor_y))}]
    }
    check "Change 1 group within $change1_reach_max um of the FIFO head" \
      [expr {[um $farthest] <= $change1_reach_max}] \
      [format "farthest cell %.2f um from the centroid (%.1f, %.1f) of %s\[%d:%d\], whose registers lie up to %.1f um from it" \
        [um $farthest] [um $anchor_x] [um $anchor_y] $base $last $first [um $spread]]
  }
}

# ties and loads
# After stitching, a spare flop's SI is on its chain, so any driver counts
# there.
set faults {}
foreach inst [concat $gates $flops] {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] eq "OUTPUT"} continue
    set pin [$mterm getName]
    if {[[$inst getMaster] isSequential] && $pin in {CLK SE}} continue
    set driver [driver_of [$iterm getNet]]
    if {$pin eq "SI"} {
      set ok [expr {$driver ne ""}]
    } else {
      set ok [expr {$driver ne "" && [string match TIE* [[[$driver getInst] getMaster] getName]]}]
    }
    if {!$ok} {
      lappend faults "[$inst getName]/$pin"
    }
  }
}
check "spare inputs tied" [expr {[llength $gates] && [llength $faults] == 0}] \
  "[llength $gates] gates, [llength $flops] flops, [llength $ties] ties; [faults_text $faults]"

# A spare flop's QN may only carry its chain to the next element: through
# buffers and lockup latches to one SI pin, one scan_en gate in front of a
# slice's scan_in pin, or the scan output. Any other load is a use.
source scripts/scan_reach.tcl
set faults {}
set open 0
set links 0
set gated 0
foreach inst $gates {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend faults "[$inst getName]/[[$iterm getMTerm] getName] loaded"
    }
  }
}
foreach inst $flops {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] == 1} {
    incr open
    continue
  }
  set ends [scan_reach $net 1]
  lassign [lindex $ends 0] kind where
  if {[llength $ends] == 1 && ($kind in {si slice} || ($kind eq "port" && [string match scan_out* $where]))} {
    incr links
    if {$kind eq "slice"} {
      incr gated
    }
  } elseif {[llength $ends]} {
    lappend faults "[$inst getName]/QN to [join [lmap end $ends {lindex $end 1}] {, }]"
  } else {
    lappend faults "[$inst getName]/QN to nothing"
  }
}
check "spare outputs unloaded, QN only on chain links" \
  [expr {[llength $gates] && [llength $flops] && [llength $faults] == 0}] \
  "$open open, $links chain links ($gated through a scan_en gate to a slice); [faults_text $faults]"

# Spare flops are on clk, except where the level's settings move some of
# them onto another clock port before the tree, which must then hold exactly
# that many.
set spare_clocks [dict create $clock_port 0]
if {[info exists spare_flops_reclocked]} {
  dict set spare_clocks [lindex $spare_flops_reclocked 0] [lindex $spare_flops_reclocked 2]
}
set clocked [dict create]
set faults {}
foreach inst $flops {
  set port [source_port [$inst findITerm CLK]]
  if {[dict exists $spare_clocks $port]} {
    dict incr clocked $port
  } else {
    lappend faults "[$inst getName]/CLK"
  }
  if {[source_port [$inst findITerm SE]] ne $scan_enable_port} {
    lappend faults "[$inst getName]/SE"
  }
}
set per_clock {}
dict for {port wanted} $spare_clocks {
  set count [expr {[dict exists $clocked $port] ? [dict get $clocked $port] : 0}]
  if {$port ne $clock_port && $count != $wanted} {
    lappend faults "$count on $port, $wanted wanted"
  }
  lappend per_clock "$count on $port"
}
check "spare flops clocked by [join [dict keys $spare_clocks] { or }], SE on $scan_enable_port" \
  [expr {[llength $flops] && [llength $faults] == 0}] \
  "[llength $flops] flops, [join $per_clock {, }]; [faults_text $faults]"

set faults {}
foreach inst [concat $gates $ties] {
  if {![$inst isDoNotTouch]} {
    lappend faults "[$inst getName] free"
  }
}
foreach inst $flops {
  if {[$inst isDoNotTouch]} {
    lappend faults "[$inst getName] dont_touch"
  }
}
check "dont_touch on spare gates and ties only" [expr {[llength $gates] && [llength $flops] && [llength $faults] == 0}] \
  [faults_text $faults]

set failed 0
foreach result $results {
  lassign $result name ok detail
  puts [format "%-4s %-52s %s" [expr {$ok ? "ok" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr failed
  }
}
puts [format "spares %s on %s: %d of %d checks failed" $level $stage $failed [llength $results]]
if {$failed} {
  exit 1
}
