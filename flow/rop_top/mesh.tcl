# The top's supply mesh on its routed database (5_4_mesh)
#
# Sign-off's IR-drop check draws each slice's whole power at the middles of
# its M6 supply pins, which all lie on the line through the slice's middle.
# On T29 (R1) the drop there was 21.5 mV on VDD and 22.2 mV on VSS, 3.07% and
# 3.17% against 2.0%: about 6 mV in the top's M6, V6 and M7 next to the
# middle, and the rest in the M8 and M9 mesh from the bumps, worst at the
# slices farthest from a bump column of their net (runs/top_15_mesh.rst).
# This stage changes two things, both above the top's routing:
#
# - M9: straps of 1.77 um at a ninth of the bump pitch (5.556 um), below the
#   two-cut width of 1.805 um and at the 1.0 um spacing that long wide straps
#   need, laid from the bump columns: VDD's on the slices' mean middle on the
#   50 um grid, VSS's 25 um from it. A bump that stands on a column's row
#   then sits on the middle of a strap of its net and its 16 um pad covers
#   three of them; in the rows between, the columns move by 25 um and a pad
#   covers two straps and parts of two more (scripts/flow/bump_sources.tcl).
#   M9 carries no signal (the top routes up to M7), so nothing else moves.
# - M7 over the slices: straps of alternate nets at 0.672 um fill each gap
#   between the slice grid's M7 pairs, each joined to every pin of its net
#   below (V6) and every M8 strap of its net above (V7). A strap is left out
#   where it would come within 0.3 um of a signal wire or via on M7.
#
# M8, the slice grid's pairs, V7 under them and every layer below stay as the
# floorplan made them. The V6, V7 and V8 arrays are the floorplan's own vias,
# placed again: V8 at each M8 and M9 crossing takes the 1.6 um array of the
# floorplan's mesh.

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set m7 [$tech findLayer M7]
set m9 [$tech findLayer M9]
proc um {value} { return [ord::microns_to_dbu $value] }
proc dbu {value} { return [ord::dbu_to_microns $value] }

set mesh_bump_pitch 50.0
set mesh_m9_width 1.77
set mesh_m9_pitch [expr {$mesh_bump_pitch / 9.0}]
set mesh_m7_width 0.544
set mesh_m7_pitch 0.672
set mesh_signal_clearance 0.3

# supply shapes of both nets, by kind
proc mesh_shapes {net_name kind} {
  set shapes {}
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} continue
        if {$kind eq "V[string range [[$via getBottomLayer] getName] 1 end]"} {
          lappend shapes $box
        }
      } elseif {[[$box getTechLayer] getName] eq $kind} {
        lappend shapes $box
      }
    }
  }
  return $shapes
}

# the floorplan's via array of a kind and size, to be placed again
proc mesh_template {net_name kind width height} {
  foreach box [mesh_shapes $net_name $kind] {
    if {[$box getDX] == [um $width] && [$box getDY] == [um $height]} {
      return [$box getBlockVia]
    }
  }
  error "no $kind array of $width x $height um on $net_name"
}

set templates [dict create]
foreach net_name {VDD VSS} {
  dict set templates $net_name V6 [mesh_template $net_name V6 $mesh_m7_width 0.288]
  dict set templates $net_name V7 [mesh_template $net_name V7 $mesh_m7_width 1.6]
  dict set templates $net_name V8 [mesh_template $net_name V8 1.6 1.6]
}

# slices and the bump columns
set slices {}
set residues {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "rop_slice"} continue
  lappend slices $inst
  set box [$inst getBBox]
  lappend residues [expr {fmod([dbu [expr {([$box xMin] + [$box xMax]) / 2}]], $mesh_bump_pitch)}]
}
if {[llength $slices] != 8} {
  error "found [llength $slices] slices, not 8"
}
set middle [expr {[tcl::mathop::+ {*}$residues] / [llength $residues]}]
set column [dict create VDD $middle VSS [expr {$middle + $mesh_bump_pitch / 2.0}]]
utl::info FLW 140 [format "bump columns VDD %.4f, VSS %.4f um on the %.0f um grid" \
  [dict get $column VDD] [dict get $column VSS] $mesh_bump_pitch]

# M9: the floorplan's straps, their arrays to M8 and the pins on them go
set m9_spans {}
set removed 0
foreach net_name {VDD VSS} {
  foreach box [mesh_shapes $net_name M9] {
    lappend m9_spans [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
    odb::dbSBox_destroy $box
    incr removed
  }
  foreach box [mesh_shapes $net_name V8] {
    odb::dbSBox_destroy $box
    incr removed
  }
  foreach bterm [[$block findNet $net_name] getBTerms] {
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
  }
}
if {![llength $m9_spans]} {
  error "no M9 straps in the floorplan's mesh"
}
set x_low [tcl::mathfunc::min {*}[lmap span $m9_spans {lindex $span 0}]]
set x_high [tcl::mathfunc::max {*}[lmap span $m9_spans {lindex $span 1}]]
utl::info FLW 141 "removed $removed M9 straps and V8 arrays"

# new M9 straps, each as long as the floorplan's strap nearest to it (those
# by the keep-out stop short of it), with a V8 array at each M8 strap of its
# net and a pin over its whole length
set half [expr {[um $mesh_m9_width] / 2}]
set counts [dict create]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set bterm [lindex [$net getBTerms] 0]
  if {$bterm eq ""} {
    error "no $net_name port"
  }
  set m8 [lmap box [mesh_shapes $net_name M8] {list [$box xMin] [$box xMax] [$box yMin] [$box yMax]}]
  set swire [odb::dbSWire_create $net ROUTED]
  set first [expr {int(ceil(([dbu $x_low] + $mesh_m9_width / 2.0 - [dict get $column $net_name]) / $mesh_m9_pitch))}]
  for {set k $first} {1} {incr k} {
    set center [um [expr {[dict get $column $net_name] + $k * $mesh_m9_pitch}]]
    if {$center + $half > $x_high} break
    set nearest ""
    foreach span $m9_spans {
      set distance [expr {abs(([lindex $span 0] + [lindex $span 1]) / 2 - $center)}]
      if {$nearest eq "" || $distance < [lindex $nearest 0]} {
        set nearest [list $distance {*}$span]
      }
    }
    lassign $nearest - - - y0 y1
    odb::dbSBox_create $swire $m9 [expr {$center - $half}] $y0 [expr {$center + $half}] $y1 STRIPE
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $m9 [expr {$center - $half}] $y0 [expr {$center + $half}] $y1
    $bpin setPlacementStatus FIRM
    dict incr counts "$net_name M9"
    foreach strap $m8 {
      lassign $strap sx0 sx1 sy0 sy1
      if {$sx0 > $center - $half || $sx1 < $center + $half || $sy0 < $y0 || $sy1 > $y1} continue
      odb::dbSBox_create $swire [dict get $templates $net_name V8] $center [expr {($sy0 + $sy1) / 2}] STRIPE
      dict incr counts "$net_name V8"
    }
  }
}

# signal wires and vias on M7
set signal_m7 {}
set path_itr [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $path_itr begin $wire
  while {[$path_itr getNextPath $path]} {
    while {[$path_itr getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        if {$via ne "NULL" && "M7" ni [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]} continue
      } elseif {[[$shape getTechLayer] getName] ne "M7"} {
        continue
      }
      lappend signal_m7 [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
}
utl::info FLW 142 "[llength $signal_m7] signal shapes on M7"

# M7 straps between the slice grid's pairs
set clearance [um $mesh_signal_clearance]
set half [expr {[um $mesh_m7_width] / 2}]
set skipped 0
set m8_straps [dict create]
foreach net_name {VDD VSS} {
  dict set m8_straps $net_name [lmap box [mesh_shapes $net_name M8] {list [$box xMin] [$box xMax] [$box yMin] [$box yMax]}]
  dict set swires $net_name [odb::dbSWire_create [$block findNet $net_name] ROUTED]
}
foreach inst $slices {
  set box [$inst getBBox]
  # the slice's pins in die coordinates
  set pins [dict create VDD {} VSS {}]
  foreach net_name {VDD VSS} {
    foreach mpin [[[$inst findITerm $net_name] getMTerm] getMPins] {
      foreach geometry [$mpin getGeometry] {
        if {[[$geometry getTechLayer] getName] ne "M6"} continue
        switch [$inst getOrient] {
          R0 {
            set y0 [expr {[$box yMin] + [$geometry yMin]}]
            set y1 [expr {[$box yMin] + [$geometry yMax]}]
          }
          MX {
            set y0 [expr {[$box yMax] - [$geometry yMax]}]
            set y1 [expr {[$box yMax] - [$geometry yMin]}]
          }
          default {
            error "[$inst getName] is placed [$inst getOrient]"
          }
        }
        dict lappend pins $net_name [list [expr {[$box xMin] + [$geometry xMin]}] [expr {[$box xMin] + [$geometry xMax]}] $y0 $y1]
      }
    }
  }
  # the slice grid's M7 straps over this slice, west to east
  set straps {}
  foreach net_name {VDD VSS} {
    foreach shape [mesh_shapes $net_name M7] {
      if {[$shape xMin] < [$box xMin] || [$shape xMax] > [$box xMax]} continue
      if {[$shape yMax] < [$box yMin] || [$shape yMin] > [$box yMax]} continue
      lappend straps [list [expr {([$shape xMin] + [$shape xMax]) / 2}] $net_name [$shape yMin] [$shape yMax]]
    }
  }
  set straps [lsort -integer -index 0 $straps]
  foreach left [lrange $straps 0 end-1] right [lrange $straps 1 end] {
    lassign $left x net_name y0 y1
    set limit [expr {[lindex $right 0] - [um $mesh_m7_pitch]}]
    while {1} {
      set x [expr {$x + [um $mesh_m7_pitch]}]
      set net_name [expr {$net_name eq "VDD" ? "VSS" : "VDD"}]
      if {$x > $limit} break
      set x0 [expr {$x - $half}]
      set x1 [expr {$x + $half}]
      set clash 0
      foreach shape $signal_m7 {
        lassign $shape sx0 sy0 sx1 sy1
        if {$sx1 + $clearance > $x0 && $sx0 - $clearance < $x1 && $sy1 + $clearance > $y0 && $sy0 - $clearance < $y1} {
          set clash 1
          break
        }
      }
      if {$clash} {
        incr skipped
        continue
      }
      set swire [dict get $swires $net_name]
      odb::dbSBox_create $swire $m7 $x0 $y0 $x1 $y1 STRIPE
      dict incr counts "$net_name M7"
      foreach pin [dict get $pins $net_name] {
        lassign $pin px0 px1 py0 py1
        if {$px0 > $x0 || $px1 < $x1 || $py0 < $y0 || $py1 > $y1} continue
        odb::dbSBox_create $swire [dict get $templates $net_name V6] $x [expr {($py0 + $py1) / 2}] STRIPE
        dict incr counts "$net_name V6"
      }
      foreach strap [dict get $m8_straps $net_name] {
        lassign $strap sx0 sx1 sy0 sy1
        if {$sx0 > $x0 || $sx1 < $x1 || $sy0 < $y0 || $sy1 > $y1} continue
        odb::dbSBox_create $swire [dict get $templates $net_name V7] $x [expr {($sy0 + $sy1) / 2}] STRIPE
        dict incr counts "$net_name V7"
      }
    }
  }
}
foreach key [lsort [dict keys $counts]] {
  utl::info FLW 143 "added $key: [dict get $counts $key]"
}
utl::info FLW 144 "M7 straps left out by a signal wire: $skipped"
foreach net_name {VDD VSS} {
  check_power_grid -net $net_name
}
