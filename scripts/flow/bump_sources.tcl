# Bump points of the top's supplies for the sign-off IR-drop check, printed
# as the [power] sources of signoff/rop_top.toml:
#   LEVEL=rop_top BUILD_DIR=build/rop_top openroad -no_init -exit scripts/flow/bump_sources.tcl
# Bumps stand on M9 at 50 um pitch per rail, on every second M9 strap of each
# net, VDD on rows at y = 25 + 50j and VSS at y = 50 + 50j, wherever the strap
# runs (none over the keep-out).
source flow/lib/load.tcl
load_stage 2_floorplan

set pitch 50.0
set block [ord::get_db_block]
foreach {net_name first_y} {VDD 25.0 VSS 50.0} {
  set net [$block findNet $net_name]
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      lappend straps [list $x [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]]
    }
  }
  if {![llength $straps]} {
    error "no M9 straps on $net_name"
  }
  # straps by x, each with the spans it runs over
  set spans [dict create]
  foreach strap $straps {
    lassign $strap x y0 y1
    dict lappend spans $x [list $y0 $y1]
  }
  set die_top [ord::dbu_to_microns [[$block getDieArea] yMax]]
  set points {}
  set index 0
  foreach x [lsort -real [dict keys $spans]] {
    if {$index % 2 == 1} {
      for {set y $first_y} {$y < $die_top} {set y [expr {$y + $pitch}]} {
        foreach span [dict get $spans $x] {
          lassign $span y0 y1
          if {$y >= $y0 && $y <= $y1} {
            lappend points [format {["M9", %.3f, %.1f]} $x $y]
            break
          }
        }
      }
    }
    incr index
  }
  puts "sources.$net_name = \["
  foreach point $points {
    puts "  $point,"
  }
  puts "\]"
}
