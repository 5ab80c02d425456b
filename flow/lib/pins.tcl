# Pin placement procedures

proc port_bits {pattern} {
  set ports {}
  foreach port [get_ports $pattern] {
    lappend ports [get_name $port]
  }
  return [lsort -dictionary $ports]
}

# Spread pins evenly along one die edge between two coordinates, snapped to
# the layer's tracks, in the order given.
proc spread_pins {names edge start end layer} {
  set die [[ord::get_db_block] getDieArea]
  set die_x1 [ord::dbu_to_microns [$die xMax]]
  set die_y1 [ord::dbu_to_microns [$die yMax]]
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set pitch [ord::dbu_to_microns [$tech_layer getPitch]]
  set offset [ord::dbu_to_microns [$tech_layer getOffset]]
  # The deck forbids a wire width that is an even multiple of the layer's
  # minimum, so a pin is as wide as a wire.
  set width [ord::dbu_to_microns [$tech_layer getWidth]]
  set depth 0.4
  set step [expr {($end - $start) / max([llength $names] - 1, 1)}]
  set index 0
  foreach name $names {
    set along [expr {$start + $index * $step}]
    set along [expr {$offset + $pitch * round(($along - $offset) / $pitch)}]
    switch $edge {
      north {
        set location [list $along [expr {$die_y1 - $depth / 2}]]
        set size [list $width $depth]
      }
      south {
        set location [list $along [expr {$depth / 2}]]
        set size [list $width $depth]
      }
      east {
        set location [list [expr {$die_x1 - $depth / 2}] $along]
        set size [list $depth $width]
      }
      west {
        set location [list [expr {$depth / 2}] $along]
        set size [list $depth $width]
      }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}
