# Spare cells for the metal-only respin

proc spare_base_name {cell} {
  regsub {_ASAP7_75t_[A-Z]+$} $cell {} base
  return $base
}

proc spare_um {value} {
  return [expr {$value / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc spare_master_area {master} {
  return [expr {[spare_um [$master getWidth]] * [spare_um [$master getHeight]]}]
}

# Standard-cell area as the stage reports count it, without welltaps, tie
# cells and macros
proc spare_cell_area {{pattern *}} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || ![string match $pattern [$inst getName]]} continue
    set area [expr {$area + [spare_master_area $master]}]
  }
  return $area
}

# Row segments by row index, macros and hard blockages for a quick reject,
# and every fixed cell in bins of 5 um for the overlap test
proc spare_floor {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set rows [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    set height [$box dy]
    set site [[$row getSite] getWidth]
    set index [expr {([$box yMin] - [$core yMin]) / $height}]
    dict lappend rows $index [list [$box xMin] [$box xMax] [$row getOrient]]
  }
  set floor [dict create rows $rows blocked {} obstacles {} bin [ord::microns_to_dbu 5.0] \
    x0 [$core xMin] y0 [$core yMin] x1 [$core xMax] y1 [$core yMax] height $height site $site]
  foreach inst [$block getInsts] {
    if {![$inst isFixed]} continue
    set box [$inst getBBox]
    set box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[[$inst getMaster] isBlock]} {
      dict lappend floor blocked $box
    }
    spare_obstacle_add floor $box
  }
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    set box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    dict lappend floor blocked $box
    spare_obstacle_add floor $box
  }
  return $floor
}

proc spare_obstacle_add {floor_name box} {
  upvar 1 $floor_name floor
  set bin [dict get $floor bin]
  lassign $box x0 y0 x1 y1
  for {set bx [expr {$x0 / $bin}]} {$bx <= ($x1 - 1) / $bin} {incr bx} {
    for {set by [expr {$y0 / $bin}]} {$by <= ($y1 - 1) / $bin} {incr by} {
      set boxes [expr {[dict exists $floor obstacles $bx,$by] ? [dict get $floor obstacles $bx,$by] : {}}]
      dict set floor obstacles $bx,$by [linsert $boxes end $box]
    }
  }
}

proc spare_obstructed {floor box} {
  set bin [dict get $floor bin]
  set obstacles [dict get $floor obstacles]
  lassign $box x0 y0 x1 y1
  for {set bx [expr {$x0 / $bin}]} {$bx <= ($x1 - 1) / $bin} {incr bx} {
    for {set by [expr {$y0 / $bin}]} {$by <= ($y1 - 1) / $bin} {incr by} {
      if {![dict exists $obstacles $bx,$by]} continue
      foreach other [dict get $obstacles $bx,$by] {
        lassign $other ox0 oy0 ox1 oy1
        if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
          return 1
        }
      }
    }
  }
  return 0
}

# Inputs of NAND gates are tied high and all others low, so that every
# cluster offers both constants to a later change.
proc spare_tie_level {cell} {
  return [expr {[string match NAND* $cell] ? "high" : "low"}]
}

proc spare_inputs {master} {
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} {
      lappend pins [$mterm getName]
    }
  }
  return $pins
}

# Cells of one group in placement order. Each tie cell comes just ahead of
# the gates that it serves, at most 8 inputs each, and every flop has a tie
# of its own for D and SI.
proc spare_order {cells} {
  global first_vt
  set db [ord::get_db]
  set ties [dict create low [kit_cell TIELOx1 $first_vt] high [kit_cell TIEHIx1 $first_vt]]
  set order {}
  foreach level {low high} {
    set load 8
    foreach cell $cells {
      set master [$db findMaster $cell]
      if {[$master isSequential] || [spare_tie_level $cell] ne $level} continue
      set inputs [llength [spare_inputs $master]]
      if {$load + $inputs > 8} {
        lappend order [list tie_$level [dict get $ties $level]]
        set load 0
      }
      lappend order [list gate $cell]
      incr load $inputs
    }
  }
  foreach cell $cells {
    if {[[$db findMaster $cell] isSequential]} {
      lappend order [list tie_flop [dict get $ties low]] [list flop $cell]
    }
  }
  return $order
}

# Split the order into lines no wider than the limit, in dbu
proc spare_lines {order limit} {
  set db [ord::get_db]
  set lines {}
  set line {}
  set width 0
  foreach item $order {
    set cell_width [[$db findMaster [lindex $item 1]] getWidth]
    if {[llength $line] && $width + $cell_width > $limit} {
      lappend lines $line
      set line {}
      set width 0
    }
    lappend line $item
    incr width $cell_width
  }
  if {[llength $line]} {
    lappend lines $line
  }
  return $lines
}

proc spare_lines_width {lines} {
  set db [ord::get_db]
  set widest 0
  foreach line $lines {
    set width 0
    foreach item $line {
      incr width [[$db findMaster [lindex $item 1]] getWidth]
    }
    set widest [expr {max($widest, $width)}]
  }
  return $widest
}

# Each line of a block of the given width and row count, from x0 and the
# first row up, fits on a row segment at a legal site clear of fixed cells
# and other spares. Returns the x of each line, or an empty list.
proc spare_fits {floor x0 row0 width count} {
  set rows [dict get $floor rows]
  set site [dict get $floor site]
  set height [dict get $floor height]
  set xs {}
  for {set index $row0} {$index < $row0 + $count} {incr index} {
    if {![dict exists $rows $index]} {
      return {}
    }
    set x ""
    foreach segment [dict get $rows $index] {
      lassign $segment sx0 sx1
      if {$x0 < $sx0 || $x0 >= $sx1} continue
      set snapped [expr {$sx0 + ($x0 - $sx0) / $site * $site}]
      if {$snapped + $width <= $sx1} {
        set x $snapped
      }
      break
    }
    if {$x eq ""} {
      return {}
    }
    set y [expr {[dict get $floor y0] + $index * $height}]
    if {[spare_obstructed $floor [list $x $y [expr {$x + $width}] [expr {$y + $height}]]]} {
      return {}
    }
    lappend xs $x
  }
  return $xs
}

# The first row and the x of each line for the free spot nearest to the
# centre point (x, y) within the search distance, or an empty list
proc spare_spot {floor x y width count search} {
  set site [dict get $floor site]
  set height [dict get $floor height]
  foreach box [dict get $floor blocked] {
    lassign $box bx0 by0 bx1 by1
    if {$x > $bx0 + $search && $x < $bx1 - $search && $y > $by0 + $search && $y < $by1 - $search} {
      return {}
    }
  }
  set x0 [expr {round($x - $width / 2.0)}]
  set row0 [expr {int(floor(($y - [dict get $floor y0]) / double($height))) - ($count - 1) / 2}]
  set step [expr {10 * $site}]
  set columns [expr {$search / $step}]
  set rows [expr {$search / $height}]
  set offsets {}
  for {set column -$columns} {$column <= $columns} {incr column} {
    for {set row -$rows} {$row <= $rows} {incr row} {
      set distance [expr {hypot($column * $step, $row * $height)}]
      if {$distance <= $search} {
        lappend offsets [list $distance [expr {$column * $step}] $row]
      }
    }
  }
  foreach offset [lsort -real -index 0 $offsets] {
    lassign $offset distance dx drow
    set xs [spare_fits $floor [expr {$x0 + $dx}] [expr {$row0 + $drow}] $width $count]
    if {[llength $xs]} {
      return [list [expr {$row0 + $drow}] $xs]
    }
  }
  return {}
}

proc spare_row_orient {floor row x} {
  foreach segment [dict get $floor rows $row] {
    if {[lindex $segment 0] <= $x && $x < [lindex $segment 1]} {
      return [lindex $segment 2]
    }
  }
  error "no row $row at $x"
}

# Create, place and connect one group at its spot. Returns its bounding box.
# The cells sit on legal sites and are FIRM, so that detailed placement and
# the placement improver move other cells around them and the grid keeps its
# reach.
proc spare_create {floor_name prefix lines spot} {
  upvar 1 $floor_name floor
  global spare_nets
  set block [ord::get_db_block]
  set db [ord::get_db]
  lassign $spot row0 xs
  set height [dict get $floor height]
  set width [spare_lines_width $lines]
  set counts [dict create]
  set nets [dict create]
  set tie_count 0
  set row $row0
  foreach line $lines x0 $xs {
    set orient [spare_row_orient $floor $row $x0]
    set x $x0
    set y [expr {[dict get $floor y0] + $row * $height}]
    spare_obstacle_add floor [list $x0 $y [expr {$x0 + $width}] [expr {$y + $height}]]
    foreach item $line {
      lassign $item role cell
      set master [$db findMaster $cell]
      set base [spare_base_name $cell]
      set index [expr {[dict exists $counts $base] ? [dict get $counts $base] : 0}]
      dict set counts $base [expr {$index + 1}]
      set inst [odb::dbInst_create $block $master ${prefix}${base}_$index]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      incr x [$master getWidth]

      switch $role {
        tie_low - tie_high - tie_flop {
          set net [odb::dbNet_create $block ${prefix}tie_$tie_count]
          incr tie_count
          foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] eq "SIGNAL"} {
              [$inst findITerm [$mterm getName]] connect $net
            }
          }
          dict set nets $role $net
        }
        gate {
          set net [dict get $nets tie_[spare_tie_level $cell]]
          foreach pin [spare_inputs $master] {
            [$inst findITerm $pin] connect $net
          }
        }
        flop {
          foreach pin [spare_inputs $master] {
            switch $pin {
              CLK {[$inst findITerm $pin] connect [dict get $spare_nets clock]}
              SE {[$inst findITerm $pin] connect [dict get $spare_nets scan_enable]}
              default {[$inst findITerm $pin] connect [dict get $nets tie_flop]}
            }
          }
        }
      }
    }
    incr row
  }
  set x0 [tcl::mathfunc::min {*}$xs]
  set y0 [expr {[dict get $floor y0] + $row0 * $height}]
  return [list $x0 $y0 [expr {[tcl::mathfunc::max {*}$xs] + $width}] [expr {$y0 + [llength $lines] * $height}]]
}

# Row points every micron, at the centre of each row and outside blocked
# boxes, as {x y} in dbu
proc spare_row_points {floor} {
  set step [ord::microns_to_dbu 1.0]
  set height [dict get $floor height]
  set points {}
  foreach index [lsort -integer [dict keys [dict get $floor rows]]] {
    set y [expr {[dict get $floor y0] + $index * $height + $height / 2}]
    set cuts {}
    foreach box [dict get $floor blocked] {
      lassign $box bx0 by0 bx1 by1
      if {$y > $by0 && $y < $by1} {
        lappend cuts [list $bx0 $bx1]
      }
    }
    foreach segment [dict get $floor rows $index] {
      lassign $segment sx0 sx1
      for {set x [expr {$sx0 + $step / 2}]} {$x < $sx1} {incr x $step} {
        set free 1
        foreach cut $cuts {
          if {$x > [lindex $cut 0] && $x < [lindex $cut 1]} {
            set free 0
            break
          }
        }
        if {$free} {
          lappend points $x $y
        }
      }
    }
  }
  return $points
}

proc spare_bin_add {bins_name size x y} {
  upvar 1 $bins_name bins
  dict lappend bins [expr {$x / $size}],[expr {$y / $size}] [list $x $y]
}

# Some centre within reach of (x, y), in bins as wide as the reach
proc spare_covered {bins x y reach} {
  set bx [expr {$x / $reach}]
  set by [expr {$y / $reach}]
  set limit [expr {double($reach) * $reach}]
  foreach dx {-1 0 1} {
    foreach dy {-1 0 1} {
      set key [expr {$bx + $dx}],[expr {$by + $dy}]
      if {![dict exists $bins $key]} continue
      foreach center [dict get $bins $key] {
        set ex [expr {double([lindex $center 0]) - $x}]
        set ey [expr {double([lindex $center 1]) - $y}]
        if {$ex * $ex + $ey * $ey <= $limit} {
          return 1
        }
      }
    }
  }
  return 0
}

proc spare_box_center {box} {
  lassign $box x0 y0 x1 y1
  return [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}

# Registers BASE[first] to BASE[last] by name
proc spare_register_bits {base first last} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isSequential]} continue
    set name [string map {\\ {}} [$inst getName]]
    if {![string match "${base}\\\[*" $name]} continue
    if {[scan [string range $name [string length $base] end] {[%d]} bit] == 1 && $bit >= $first && $bit <= $last} {
      lappend found $inst
    }
  }
  return $found
}

proc write_spare_inventory {path} {
  set stream [open $path w]
  puts $stream [join {instance master x y group} "\t"]
  set rows {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} continue
    if {[string match spare_change1_* $name]} {
      set group change1
    } else {
      regexp {^spare_(\d+)_} $name -> group
      set group cluster_$group
    }
    lassign [$inst getLocation] x y
    lappend rows [list $name [[$inst getMaster] getName] \
      [format %.3f [spare_um $x]] [format %.3f [spare_um $y]] $group]
  }
  foreach row [lsort -dictionary -index 0 $rows] {
    puts $stream [join $row "\t"]
  }
  close $stream
}

# Spare clusters on a grid over the rows, a dedicated group for Change 1 where
# the level has one, and the inventory. Called after global placement: the
# spares go onto free legal sites among the fixed cells, and detailed
# placement then moves the other cells off them.
proc insert_spare_cells {} {
  global spare_cluster spare_grid spare_area_pct spare_reach spare_nets
  global clock_port scan_enable_port first_vt build
  set block [ord::get_db_block]
  set db [ord::get_db]

  # flop clock and scan enable
  set spare_nets [dict create]
  foreach {key port} [list clock $clock_port scan_enable $scan_enable_port] {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      error "no net on port $port for the spare flops"
    }
    dict set spare_nets $key [$bterm getNet]
  }

  # area to reach
  set cell_area [spare_cell_area]
  set target [expr {$spare_area_pct * $cell_area / (100.0 - $spare_area_pct)}]
  set cluster_area 0.0
  foreach cell $spare_cluster {
    set cluster_area [expr {$cluster_area + [spare_master_area [$db findMaster $cell]]}]
  }
  set group {}
  if {[info exists ::spare_change1_group]} {
    foreach {cell count} $::spare_change1_group {
      lappend group {*}[lrepeat $count [kit_cell $cell $first_vt]]
    }
  }
  set group_area 0.0
  foreach cell $group {
    set group_area [expr {$group_area + [spare_master_area [$db findMaster $cell]]}]
  }
  set needed [expr {max(1, int(ceil(($target - $group_area) / $cluster_area)))}]

  set floor [spare_floor]
  set search [ord::microns_to_dbu 4.0]

  # Change 1 group, centred on the FIFO head registers that it will read
  if {[llength $group]} {
    lassign $::spare_change1_head base first last
    set head [spare_register_bits $base $first $last]
    if {[llength $head] != $last - $first + 1} {
      error "found [llength $head] of the [expr {$last - $first + 1}] registers $base\[$last:$first\]"
    }
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $head {
      set box [$inst getBBox]
      lassign [spare_box_center [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set anchor_x [expr {round($sum_x / [llength $head])}]
    set anchor_y [expr {round($sum_y / [llength $head])}]
    set lines [spare_lines [spare_order $group] [ord::microns_to_dbu 3.0]]
    set spot [spare_spot $floor $anchor_x $anchor_y [spare_lines_width $lines] [llength $lines] $search]
    if {![llength $spot]} {
      error "no room for the Change 1 spare group near $base"
    }
    lassign [spare_box_center [spare_create floor spare_change1_ $lines $spot]] x y
    utl::info FLW 131 [format "Change 1 spares: %d cells at (%.1f, %.1f) um, %.1f um from the centroid of %s\[%d:%d\]" \
      [llength $group] [spare_um $x] [spare_um $y] \
      [spare_um [expr {hypot($x - $anchor_x, $y - $anchor_y)}]] $base $last $first]
  }

  # grid
  # The pitch starts from the row area per cluster and shrinks until the grid
  # holds enough clusters, never above spare_grid.
  set lines [spare_lines [spare_order $spare_cluster] [ord::microns_to_dbu 1.8]]
  set width [spare_lines_width $lines]
  set count [llength $lines]
  set row_area 0.0
  dict for {index segments} [dict get $floor rows] {
    foreach segment $segments {
      set row_area [expr {$row_area + [spare_um [expr {[lindex $segment 1] - [lindex $segment 0]}]] \
        * [spare_um [dict get $floor height]]}]
    }
  }
  set pitch [expr {floor(10.0 * min($spare_grid, sqrt($row_area / $needed))) / 10.0}]
  while {1} {
    set trial $floor
    set spots {}
    set step [ord::microns_to_dbu $pitch]
    for {set y [expr {[dict get $floor y0] + $step / 2}]} {$y < [dict get $floor y1]} {incr y $step} {
      for {set x [expr {[dict get $floor x0] + $step / 2}]} {$x < [dict get $floor x1]} {incr x $step} {
        set spot [spare_spot $trial $x $y $width $count $search]
        if {[llength $spot]} {
          lappend spots $spot
          lassign $spot row0 xs
          foreach line_x $xs {
            set line_y [expr {[dict get $floor y0] + $row0 * [dict get $floor height]}]
            spare_obstacle_add trial [list $line_x $line_y [expr {$line_x + $width}] \
              [expr {$line_y + [dict get $floor height]}]]
            incr row0
          }
        }
      }
    }
    if {[llength $spots] >= $needed || $pitch <= 1.0} break
    set pitch [expr {$pitch - 0.1}]
  }
  set reach [ord::microns_to_dbu $spare_reach]
  set bins [dict create]
  set clusters 0
  foreach spot $spots {
    set box [spare_create floor [format spare_%03d_ $clusters] $lines $spot]
    spare_bin_add bins $reach {*}[spare_box_center $box]
    incr clusters
  }
  set on_grid $clusters

  # reach
  # Where rows run in a narrow strip or beside a macro, a row point can still
  # be out of reach of the grid, and it gets a cluster of its own.
  set missed 0
  foreach {x y} [spare_row_points $floor] {
    if {[spare_covered $bins $x $y $reach]} continue
    set spot [spare_spot $floor $x $y $width $count $search]
    if {![llength $spot]} {
      incr missed
      continue
    }
    set box [spare_create floor [format spare_%03d_ $clusters] $lines $spot]
    spare_bin_add bins $reach {*}[spare_box_center $box]
    incr clusters
  }
  if {$missed} {
    utl::warn FLW 133 "$missed row points have no spare cluster within $spare_reach um"
  }

  # supplies, then dont_touch
  # A global connect skips every dont_touch cell with a warning (ODB-0383),
  # so the supplies are joined first and the warning is silenced for the
  # saves that follow. Flops stay free, because the tree builder must be able
  # to move their clock pins.
  if {[llength [$block getGlobalConnects]]} {
    global_connect
  }
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && ![[$inst getMaster] isSequential]} {
      $inst setDoNotTouch 1
    }
  }
  suppress_message ODB 383

  set spare_area [spare_cell_area spare_*]
  utl::info FLW 130 [format "spare clusters: %d on a %.2f um grid, %d more for reach" \
    $on_grid $pitch [expr {$clusters - $on_grid}]]
  utl::info FLW 132 [format "spare cell area %.1f um2, %.2f%% of %.1f um2 of standard cells" \
    $spare_area [expr {100.0 * $spare_area / ($cell_area + $spare_area)}] [expr {$cell_area + $spare_area}]]
  write_spare_inventory $build/reports/spares.tsv
}

# Spare flops nearest a block of registers go onto another clock port before
# the tree is built, so that the tree gives them leaves of that clock and the
# chains take them with that clock's flops. Returns the flops moved.
proc reclock_spare_flops {port pattern count} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "no net on port $port for the spare flops"
  }
  set sum_x 0.0
  set sum_y 0.0
  set registers 0
  set spares {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential]} continue
    lassign [$inst getLocation] x y
    if {[string match $pattern [$inst getName]]} {
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr registers
    } elseif {[string match spare_* [$inst getName]]} {
      lappend spares [list $inst $x $y]
    }
  }
  if {!$registers || [llength $spares] < $count} {
    error "found $registers registers matching $pattern and [llength $spares] spare flops"
  }
  set center_x [expr {$sum_x / $registers}]
  set center_y [expr {$sum_y / $registers}]
  set ranked [lsort -real -index 1 [lmap spare $spares {
    lassign $spare inst x y
    list $inst [expr {abs($x - $center_x) + abs($y - $center_y)}]
  }]]
  set moved {}
  foreach entry [lrange $ranked 0 [expr {$count - 1}]] {
    lassign $entry inst distance
    set iterm [$inst findITerm CLK]
    $iterm disconnect
    $iterm connect [$bterm getNet]
    lappend moved [$inst getName]
    utl::info FLW 134 [format "spare flop %s on %s, %.1f um from the %s registers' centre" \
      [$inst getName] $port [ord::dbu_to_microns [expr {round($distance)}]] $pattern]
  }
  return $moved
}
