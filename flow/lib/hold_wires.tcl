# Changed nets routed beside held wires. The detailed router checks the
# regular wires of every net in each window that it visits, marks A0's own
# wires there (clock nets against the rails, record top_16_change2_route)
# and rips up kept nets to mend them. So the changed nets and their
# neighbours are routed in a session of their own (flow/stages/eco_route.tcl)
# on the block's DEF, in which every other net's wires are special wiring,
# which the router takes as fixed. On the database itself that session
# stopped (DRT-0300) or crashed in its post-processing, so the routed nets
# come back from that session's DEF and are encoded into the database here.

# Each kept net's routing as special boxes of the net, which turns special.
proc hold_wires {routes} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set held 0
  set boxes 0
  set stream [open $routes]
  while {[gets $stream line] >= 0} {
    set fields [split $line " "]
    set name [lindex $fields 0]
    set net [find_def_net $name]
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
      error "hold_wires: $name is not a routed regular net"
    }
    set rule [$net getNonDefaultRule]
    set swire [odb::dbSWire_create $net ROUTED]
    set layer ""
    set previous {}
    set count [llength $fields]
    for {set index 1} {$index < $count} {} {
      set word [lindex $fields $index]
      switch -- $word {
        P {
          set layer [$tech findLayer [lindex $fields $index+1]]
          set width [rule_width $rule $layer]
          set previous {}
          incr index 2
        }
        V {
          set via [find_via [lindex $fields $index+1]]
          lassign $previous x y
          odb::dbSBox_create $swire $via $x $y NONE
          set bottom [$via getBottomLayer]
          set layer [expr {[$layer getName] eq [$bottom getName] ? [$via getTopLayer] : $bottom}]
          set width [rule_width $rule $layer]
          incr boxes
          incr index 2
        }
        R {
          lassign $previous x y
          lassign [lrange $fields $index+1 $index+4] dx1 dy1 dx2 dy2
          odb::dbSBox_create $swire $layer [expr {$x + $dx1}] [expr {$y + $dy1}] \
            [expr {$x + $dx2}] [expr {$y + $dy2}] NONE
          incr boxes
          incr index 5
        }
        default {
          lassign [lrange $fields $index $index+2] x y ext
          if {$ext < 0} {
            set ext [expr {$width / 2}]
          }
          if {[llength $previous] == 3} {
            lassign $previous x0 y0 ext0
            set half [expr {$width / 2}]
            if {$y == $y0 && $x != $x0} {
              set left_ext [expr {$x < $x0 ? $ext : $ext0}]
              set right_ext [expr {$x < $x0 ? $ext0 : $ext}]
              odb::dbSBox_create $swire $layer [expr {min($x, $x0) - $left_ext}] [expr {$y - $half}] \
                [expr {max($x, $x0) + $right_ext}] [expr {$y - $half + $width}] NONE
              incr boxes
            } elseif {$x == $x0 && $y != $y0} {
              set low_ext [expr {$y < $y0 ? $ext : $ext0}]
              set high_ext [expr {$y < $y0 ? $ext0 : $ext}]
              odb::dbSBox_create $swire $layer [expr {$x - $half}] [expr {min($y, $y0) - $low_ext}] \
                [expr {$x - $half + $width}] [expr {max($y, $y0) + $high_ext}] NONE
              incr boxes
            } elseif {$x != $x0 || $y != $y0} {
              error "hold_wires: diagonal segment in $name"
            }
          }
          set previous [list $x $y $ext]
          incr index 3
        }
      }
    }
    odb::dbWire_destroy [$net getWire]
    $net clearGuides
    $net setSpecial
    incr held
  }
  close $stream
  utl::info FLW 171 "ECO: wires of $held kept nets held as $boxes fixed shapes"
}

# The routed nets' wires, encoded again into the database from the records
# of def_routes.py.
proc encode_wires {routes} {
  set tech [ord::get_db_tech]
  set encoded 0
  set stream [open $routes]
  while {[gets $stream line] >= 0} {
    set fields [split $line " "]
    set net [find_def_net [lindex $fields 0]]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    set count [llength $fields]
    for {set index 1} {$index < $count} {} {
      set word [lindex $fields $index]
      switch -- $word {
        P {
          $encoder newPath [$tech findLayer [lindex $fields $index+1]] ROUTED
          incr index 2
        }
        V {
          set via [find_via [lindex $fields $index+1]]
          if {[string match *dbTechVia $via]} {
            $encoder addTechVia $via
          } else {
            $encoder addVia $via
          }
          incr index 2
        }
        R {
          $encoder addRect {*}[lrange $fields $index+1 $index+4]
          incr index 5
        }
        default {
          lassign [lrange $fields $index $index+2] x y ext
          if {$ext < 0} {
            $encoder addPoint $x $y
          } else {
            $encoder addPoint $x $y $ext
          }
          incr index 3
        }
      }
    }
    $encoder end
    incr encoded
  }
  close $stream
  utl::info FLW 172 "ECO: wires of $encoded routed nets encoded"
  return $encoded
}

proc find_def_net {name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [string map {\\ ""} $name]] {
    set net [$block findNet $candidate]
    if {$net ne "NULL"} {
      return $net
    }
  }
  error "no net $name"
}

proc find_via {name} {
  set via [[ord::get_db_tech] findVia $name]
  if {$via eq "NULL"} {
    set via [[ord::get_db_block] findVia $name]
  }
  if {$via eq "NULL"} {
    error "no via $name"
  }
  return $via
}

proc rule_width {rule layer} {
  if {$rule ne "NULL" && [$rule getLayerRule $layer] ne "NULL"} {
    return [[$rule getLayerRule $layer] getWidth]
  }
  return [$layer getWidth]
}
