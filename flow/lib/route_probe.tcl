# Global-route probe at the clock tree stage
#
# The clock tree stage repairs hold on estimated wires, and on the top the
# estimate undercounts the long nets of the gated branches: in T23 the
# capture clock of the worst hold path came 47.4 ps later routed than
# estimated, and in T25 4,189 endpoints that met hold after the tree's repair
# missed it at global route by up to 74.5 ps (runs/top_09_hold.rst). Hold
# repair on the global route's wires did not finish a pass in 40 minutes.
#
# The probe routes the placed tree globally, once, before the hold repair,
# and reads two things off the global route's wires:
#  - every hold endpoint under the hold margin there: the difference between
#    its slack on estimated wires and on the global route becomes an extra
#    hold uncertainty on its register's clock pin, so that the repair on
#    estimated wires leaves the margin on routed ones;
#  - register clock pins whose slew is over the limit there (lone sinks on a
#    long branch net, the far ends of leaf nets): they get leaf buffers of
#    their own.
# The estimate is then put back, and the routes are dropped with the session.

# Register clock pins whose slew on the current wires is over limit_ps, as
# {net {pin x y} ...}
proc slow_clock_sinks {limit_ps} {
  set slow [dict create]
  foreach pin [all_registers -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] is_macro]} continue
    set slew [get_property $pin slew_max_rise]
    if {$slew eq "" || $slew <= $limit_ps} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "no net on clock pin [get_full_name $pin]"
    }
    lassign [$iterm getAvgXY] ok x y
    dict lappend slow [[$iterm getNet] getName] [list $pin $x $y]
  }
  return $slow
}

# Leaf buffers for the slow sinks: one for each group of slow pins on a net
# that lie within reach_um of the group's first pin, made in the database
# (insert_buffer -location stopped with a floating point exception in the
# placer's legality check at the top) and legalized by the stage's detailed
# placement. Returns the number of buffers.
proc buffer_slow_clock_sinks {slow reach_um buffer} {
  global first_vt
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster [kit_cell $buffer $first_vt]]
  set reach [ord::microns_to_dbu $reach_um]
  set count 0
  dict for {net_name sinks} $slow {
    while {[llength $sinks]} {
      lassign [lindex $sinks 0] seed seed_x seed_y
      set group {}
      set rest {}
      foreach sink $sinks {
        lassign $sink pin x y
        if {abs($x - $seed_x) + abs($y - $seed_y) <= $reach} {
          lappend group $sink
        } else {
          lappend rest $sink
        }
      }
      set sinks $rest
      set sum_x 0.0
      set sum_y 0.0
      foreach sink $group {
        set sum_x [expr {$sum_x + [lindex $sink 1]}]
        set sum_y [expr {$sum_y + [lindex $sink 2]}]
      }
      set net [$block findNet $net_name]
      set leaf_net [odb::dbNet_create $block clock_leaf_${count}_net]
      $leaf_net setSigType CLOCK
      set leaf [odb::dbInst_create $block $master clock_leaf_$count]
      [$leaf findITerm A] connect $net
      [$leaf findITerm Y] connect $leaf_net
      foreach sink $group {
        set iterm [sta::sta_to_db_pin [lindex $sink 0]]
        $iterm disconnect
        $iterm connect $leaf_net
      }
      $leaf setLocation [expr {round($sum_x / [llength $group])}] [expr {round($sum_y / [llength $group])}]
      $leaf setPlacementStatus PLACED
      incr count
    }
  }
  return $count
}

# The capture clock pin of a hold endpoint: the register's or the hardened
# block's clock pin, or "" for an output port.
proc capture_clock_pin {pin} {
  set cell [get_cells -quiet -of_objects $pin]
  if {$cell eq ""} {
    return ""
  }
  foreach other [get_pins -of_objects $cell] {
    if {[get_property $other lib_pin_name] in {CLK clk}} {
      return $other
    }
  }
  return ""
}

# Hold margins from the global route. With the global route's wires loaded,
# every hold endpoint under hold_margin_ps is listed; the estimate on
# placement is then put back, and each listed endpoint whose estimated slack
# is the better gets the difference, up to cap_ps, as extra hold uncertainty
# on its capture clock pin, so that a hold repair on estimated wires leaves
# the margin on routed ones. Writes reports/<stage>_hold_margins.txt and
# returns {figures clock_pins}.
proc hold_margins_from_route {stage hold_margin_ps cap_ps} {
  global build
  set routed {}
  set worst_routed 0.0
  foreach path_end [find_timing_paths -path_delay min -group_path_count 1000000 \
                      -endpoint_path_count 1 -slack_max $hold_margin_ps] {
    set pin [$path_end pin]
    set slack [get_property $path_end slack]
    lappend routed [list $pin $slack]
    set worst_routed [expr {min($worst_routed, $slack)}]
  }

  estimate_parasitics -placement
  set margins [dict create]
  set clock_pins [dict create]
  set estimated_slack [dict create]
  set worst_estimated 1e30
  foreach entry $routed {
    lassign $entry pin routed_slack
    set estimated [get_property $pin slack_min]
    if {$estimated eq "" || $estimated > 1e20} continue
    set worst_estimated [expr {min($worst_estimated, $estimated)}]
    set extra [expr {min($cap_ps, $estimated - $routed_slack)}]
    if {$extra <= 0} continue
    set clock_pin [capture_clock_pin $pin]
    if {$clock_pin eq ""} continue
    set name [get_full_name $clock_pin]
    dict set clock_pins $name $clock_pin
    if {![dict exists $margins $name] || [dict get $margins $name] < $extra} {
      dict set margins $name $extra
      dict set estimated_slack $name [list $pin $estimated]
    }
  }

  # The margin is set as the clock pin's own uncertainty, which takes the
  # place of the clock's: setup keeps the clock's figure, hold gets the
  # clock's figure plus the margin. Every pin's clock is looked up before any
  # uncertainty is set: each new uncertainty clears the arrivals, and a
  # lookup after it times the whole level again.
  set clock_names [dict create]
  dict for {name extra} $margins {
    dict set clock_names $name [get_name [lindex [get_property [dict get $clock_pins $name] clocks] 0]]
  }
  set stream [open $build/reports/${stage}_hold_margins.txt w]
  puts $stream "# clock pin, extra hold uncertainty in ps (slack on estimated wires less slack on the global route's)"
  puts $stream "# written by flow/lib/route_probe.tcl"
  set largest ""
  dict for {name extra} $margins {
    set pin [dict get $clock_pins $name]
    set clock [dict get $clock_names $name]
    set_clock_uncertainty -setup [clock_uncertainty_ps $clock setup] $pin
    set_clock_uncertainty -hold [expr {[clock_uncertainty_ps $clock hold] + $extra}] $pin
    puts $stream [format "%s %.1f" $name $extra]
    if {$largest eq "" || $extra > [dict get $margins $largest]} {
      set largest $name
    }
  }
  close $stream
  # The endpoint with the largest margin, before and after: its estimated
  # slack must fall by the margin, as a check that the pin's uncertainty took
  # the place of the clock's.
  if {$largest ne ""} {
    lassign [dict get $estimated_slack $largest] pin before
    set after [get_property $pin slack_min]
    set extra [dict get $margins $largest]
    utl::info FLW 171 [format "hold margins: %s %.1f ps on estimated wires, %.1f ps with its margin of %.1f ps" \
      [get_full_name $pin] $before $after $extra]
    if {abs($before - $extra - $after) > 0.5} {
      error [format "hold margin on %s did not take: %.1f - %.1f != %.1f" $largest $before $extra $after]
    }
  }
  utl::info FLW 170 [format "hold margins: %d endpoints under %.0f ps on the global route (worst %.1f ps, %.1f ps on estimated wires), margins on %d clock pins" \
    [llength $routed] $hold_margin_ps $worst_routed [expr {[llength $routed] ? $worst_estimated : 0}] [dict size $margins]]
  return [list [dict create ${stage}_margin_endpoints [llength $routed] ${stage}_margin_worst_ps [format %.1f $worst_routed] \
    ${stage}_margin_pins [dict size $margins]] $clock_pins]
}

# The clock pins' own uncertainties are taken off again once the repair
# that needed them is done.
proc clear_hold_margins {clock_pins} {
  dict for {name pin} $clock_pins {
    unset_clock_uncertainty -setup -hold $pin
  }
}

# The probe at the clock tree stage: a global route of the placed tree, hold
# margins from it, and leaf buffers for the clock pins over slew_limit_ps on
# its wires. Returns {figures clock_pins}.
proc route_probe {stage hold_margin_ps slew_limit_ps reach_um cap_ps} {
  global route_layer_adjustments
  if {[info exists route_layer_adjustments]} {
    foreach {layer adjustment} $route_layer_adjustments {
      set_global_routing_layer_adjustment $layer $adjustment
    }
  }
  set overflow [route_globally ${stage}_probe]
  estimate_parasitics -global_routing
  set slow [slow_clock_sinks $slew_limit_ps]
  set slow_pins 0
  dict for {net sinks} $slow {
    incr slow_pins [llength $sinks]
  }
  lassign [hold_margins_from_route $stage $hold_margin_ps $cap_ps] figures clock_pins
  set buffers [buffer_slow_clock_sinks $slow $reach_um BUFx4]
  utl::info FLW 172 [format "route probe: overflow %d; %d clock pins over %.0f ps of slew, %d leaf buffers" \
    $overflow $slow_pins $slew_limit_ps $buffers]
  return [list [dict merge $figures [dict create probe_overflow $overflow probe_slow_clock_pins $slow_pins \
    probe_leaf_buffers $buffers]] $clock_pins]
}

# The clock's own setup or hold uncertainty in ps, from the constraints read
# into this session (the level's SDC sets one figure of each on every clock).
proc clock_uncertainty_ps {clock kind} {
  global route_probe_uncertainty
  if {![info exists route_probe_uncertainty]} {
    set route_probe_uncertainty [dict create]
    set stream [open $::sdc_func]
    set text [read $stream]
    close $stream
    foreach {match which value name} [regexp -all -inline \
        {set_clock_uncertainty\s+-(setup|hold)\s+([\d.]+)\s+\[get_clocks\s+(\w+)\]} $text] {
      dict set route_probe_uncertainty $name $which $value
    }
  }
  if {![dict exists $route_probe_uncertainty $clock $kind]} {
    error "no $kind uncertainty on clock $clock in the constraints"
  }
  return [dict get $route_probe_uncertainty $clock $kind]
}
