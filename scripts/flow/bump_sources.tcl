# Bump pads of the top's supplies for the sign-off IR-drop check, printed
# as the [power] sources of signoff/rop_top.power.toml:
#   LEVEL=rop_top BUILD_DIR=build/rop_top openroad -no_init -exit scripts/flow/bump_sources.tcl
# Bumps stand on M9 at 50 um pitch per rail. Both rails share the rows, which
# lie symmetric about the die's middle, so that the outer rows of each rail
# are 18 um from the north and south edges. In a row the VDD and VSS bumps
# alternate 25 um apart, the VDD columns 12.5 um west and the VSS columns
# 12.5 um east of the slices' middles, as near as one 50 um grid allows.
# Each bump is a 16 um square pad that joins every M9 strap of its net lying
# wholly beneath it, so each of those straps gets a feed point every 1.6 um
# (one strap width) along the pad. No strap runs over the keep-out, and no
# pad stands over the die's edge.
source flow/lib/load.tcl
load_stage 2_floorplan

set pitch 50.0
set pad 16.0
set step 1.6
set block [ord::get_db_block]
set die_box [$block getDieArea]
set die_right [ord::dbu_to_microns [$die_box xMax]]
set die_top [ord::dbu_to_microns [$die_box yMax]]

# bump grid from the slices
set residues {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "rop_slice"} continue
  set box [$inst getBBox]
  lappend residues [expr {fmod([ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]], $pitch)}]
}
if {[llength $residues] != 8} {
  error "found [llength $residues] slices, not 8"
}
set middle_x [expr {[tcl::mathop::+ {*}$residues] / [llength $residues]}]
set column_x [dict create \
  VDD [expr {fmod($middle_x - $pitch / 4.0 + $pitch, $pitch)}] \
  VSS [expr {fmod($middle_x + $pitch / 4.0, $pitch)}]]
set row_y [expr {fmod($die_top / 2.0, $pitch)}]
if {$row_y < $pad / 2} {
  set row_y [expr {$row_y + $pitch}]
}

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      lappend straps [list \
        [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]] \
        [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]]
    }
  }
  if {![llength $straps]} {
    error "no M9 straps on $net_name"
  }

  puts "sources.$net_name = \["
  set bumps 0
  for {set bump_x [dict get $column_x $net_name]} {$bump_x + $pad / 2 <= $die_right} {set bump_x [expr {$bump_x + $pitch}]} {
    if {$bump_x < $pad / 2} continue
    for {set bump_y $row_y} {$bump_y + $pad / 2 <= $die_top} {set bump_y [expr {$bump_y + $pitch}]} {
      set pad_points {}
      foreach strap [lsort -real -index 0 $straps] {
        lassign $strap x0 x1 y0 y1
        if {$x0 < $bump_x - $pad / 2 || $x1 > $bump_x + $pad / 2} continue
        if {$y0 > $bump_y - $pad / 2 || $y1 < $bump_y + $pad / 2} continue
        set x [expr {($x0 + $x1) / 2}]
        set points {}
        for {set y [expr {$bump_y - $pad / 2 + $step / 2}]} {$y < $bump_y + $pad / 2} {set y [expr {$y + $step}]} {
          lappend points [format {["M9", %.3f, %.3f]} $x $y]
        }
        lappend pad_points [join $points ", "]
      }
      if {[llength $pad_points]} {
        incr bumps
        puts "  # bump [format {%.1f %.1f} $bump_x $bump_y]"
        foreach line $pad_points {
          puts "  $line,"
        }
      }
    }
  }
  puts "\]"
  utl::info FLW 160 "$net_name: $bumps bumps"
}
