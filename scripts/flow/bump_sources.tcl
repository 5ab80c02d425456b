# Bump pads of the top's supplies for the sign-off IR-drop check, printed
# as the [power] sources of signoff/rop_top.power.toml:
#   LEVEL=rop_top BUILD_DIR=build/rop_top openroad -no_init -exit scripts/flow/bump_sources.tcl
# It reads the top's mesh stage (5_4_mesh), whose M9 straps are laid from the
# same bump columns (flow/rop_top/mesh.tcl).
# Bumps stand on M9 at 50 um pitch per rail, in five rows that both rails
# share, on the die's middle and every 50 um from it (18 um from the north
# and south edges at the outermost). In a row the VDD and VSS bumps alternate
# 25 um apart, and from one row to the next every column moves by 25 um, so
# that each slice has a bump of each rail within 9 um of its middle in one of
# its two rows. In the rows on the die's middle and 100 um from it, VDD
# stands on the slices' mean middle on the 50 um grid and VSS 25 um from it.
# Each bump is a 16 um square pad that joins every M9 strap of its net that
# it overlaps by at least 0.4 um (room for V9 cuts, 0.04 um with 0.02 um
# enclosure, many times over): three straps under a pad on a column's own
# row, two and parts of two more under the others. Each joined strap gets a
# feed point every 1.6 um along the pad, at the middle of the overlap. No
# pad stands over the keep-out, where the straps stop short, or over the
# die's edge; a pad on fewer than three straps stops the script.
source flow/lib/load.tcl
load_stage 5_4_mesh

set pitch 50.0
set pad 16.0
set step 1.6
set overlap 0.4
set least_straps 3
set block [ord::get_db_block]
set die_box [$block getDieArea]
set die_right [ord::dbu_to_microns [$die_box xMax]]
set die_top [ord::dbu_to_microns [$die_box yMax]]

# bump grid from the slices, as flow/rop_top/mesh.tcl lays the M9 straps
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
set column_x [dict create VDD $middle_x VSS [expr {$middle_x + $pitch / 2.0}]]
set middle_row [expr {fmod($die_top / 2.0, $pitch)}]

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
  for {set row 0} {$middle_row + $row * $pitch + $pad / 2 <= $die_top} {incr row} {
    set bump_y [expr {$middle_row + $row * $pitch}]
    if {$bump_y < $pad / 2} continue
    # rows an odd number of pitches from the die's middle move by half a pitch
    set shift [expr {abs(round(($bump_y - $die_top / 2.0) / $pitch)) % 2 ? $pitch / 2.0 : 0.0}]
    set first_x [expr {fmod([dict get $column_x $net_name] + $shift, $pitch)}]
    for {set bump_x $first_x} {$bump_x + $pad / 2 <= $die_right} {set bump_x [expr {$bump_x + $pitch}]} {
      if {$bump_x < $pad / 2} continue
      set pad_points {}
      set keepout 0
      foreach strap [lsort -real -index 0 $straps] {
        lassign $strap x0 x1 y0 y1
        set left [expr {max($x0, $bump_x - $pad / 2)}]
        set right [expr {min($x1, $bump_x + $pad / 2)}]
        if {$right - $left < $overlap} continue
        if {$y0 > $bump_y - $pad / 2 || $y1 < $bump_y + $pad / 2} {
          # a strap that stops short of the pad: the keep-out
          set keepout 1
          break
        }
        set x [expr {($left + $right) / 2}]
        set points {}
        for {set y [expr {$bump_y - $pad / 2 + $step / 2}]} {$y < $bump_y + $pad / 2} {set y [expr {$y + $step}]} {
          lappend points [format {["M9", %.3f, %.3f]} $x $y]
        }
        lappend pad_points [join $points ", "]
      }
      if {$keepout} continue
      if {[llength $pad_points] < $least_straps} {
        error [format "the %s bump at (%.3f, %.2f) joins %d M9 straps, fewer than %d" \
          $net_name $bump_x $bump_y [llength $pad_points] $least_straps]
      }
      incr bumps
      puts "  # bump [format {%.3f %.2f} $bump_x $bump_y]"
      foreach line $pad_points {
        puts "  $line,"
      }
    }
  }
  puts "\]"
  utl::info FLW 160 "$net_name: $bumps bumps"
}
