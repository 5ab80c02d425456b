# Clock tree procedures: macro clock pins taken early on the tree, and the
# project's own latency and skew figures

# Take the macro clock pins off their nets before the tree is built, so that
# the builder balances the registers alone. Returns {iterm net} pairs.
proc detach_macro_clock_pins {masters pins} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $masters} continue
    foreach pin $pins {
      set iterm [$inst findITerm $pin]
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      lappend held $iterm [$net getName]
      $iterm disconnect
    }
  }
  return $held
}

# Clock gates' clock pins, with their nets, before the tree is built
proc clock_gate_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set iterm [$inst findITerm CLK]
    if {[$iterm getNet] ne "NULL"} {
      lappend pins $iterm
    }
  }
  return $pins
}

# The tree builder can leave a clock gate's clock pin with no net (one of the
# top's 162 gates, after clock_tree_synthesis with macro clustering). Each
# such pin goes on the ungated tap that is earliest, counting 1 ps per um of
# distance, so that the gated branch's balance can only add delay to it.
# Returns the number of pins connected again.
proc reconnect_clock_gate_pins {pins} {
  set block [ord::get_db_block]
  set dropped {}
  foreach iterm $pins {
    if {[$iterm getNet] eq "NULL"} {
      lappend dropped $iterm
    }
  }
  if {![llength $dropped]} {
    return 0
  }
  estimate_parasitics -placement
  set taps [clock_taps]
  if {![llength $taps]} {
    error "no clock tap for the clock gates that the tree builder left without a clock"
  }
  foreach iterm $dropped {
    lassign [$iterm getAvgXY] ok gx gy
    set best ""
    set best_cost 1e30
    foreach tap $taps {
      lassign $tap name arrival x y
      set distance [ord::dbu_to_microns [expr {abs($x - $gx) + abs($y - $gy)}]]
      set cost [expr {$arrival + $distance}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best $tap
      }
    }
    lassign $best name arrival
    $iterm connect [$block findNet $name]
    utl::warn FLW 124 [format "clock gate %s had no clock after the tree: now on %s (%.1f ps)" \
      [[$iterm getInst] getName] $name $arrival]
  }
  return [llength $dropped]
}

# Arrival of the rising clock edge at a pin, late, in the constraints' unit
# (ps)
proc clock_arrival_ps {pin_name} {
  if {[catch {get_property [get_pins $pin_name] arrival_max_rise} arrival] || $arrival eq ""} {
    return ""
  }
  return $arrival
}

# A tree buffer whose input reaches the clock port through buffers alone, so
# that a macro hung on it is never behind a clock gate
proc ungated_from_port {inst} {
  for {set depth 0} {$depth < 256} {incr depth} {
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return 0
    }
    if {[llength [$net getBTerms]]} {
      return 1
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    set inst $driver
  }
  return 0
}

# Outputs of tree buffers that reach the clock port through buffers alone,
# the macros' own tap buffers left out: {net arrival x y}
proc clock_taps {} {
  set taps {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![string match BUF* [$master getName]] || [string match clock_tap_* [$inst getName]]} continue
    set out [$inst findITerm Y]
    set net [$out getNet]
    if {$net eq "NULL" || [catch {sta::is_clock [get_pins [$inst getName]/Y]} is_clock] || !$is_clock} continue
    if {![ungated_from_port $inst]} continue
    set arrival [clock_arrival_ps [$inst getName]/Y]
    if {$arrival eq ""} continue
    lassign [$out getAvgXY] ok x y
    lappend taps [list [$net getName] $arrival $x $y]
  }
  return $taps
}

# Hang the held clock pins of each macro on a buffer of its own, fed from the
# tree buffer output nearest to it whose arrival is about advance_ps ahead of
# the registers' mean, less the buffer's own delay. A buffer of its own keeps
# the macro's pin load off the registers' leaf nets. A macro with no tap
# within reach goes on its own net again. Returns {macro tap arrival} rows.
proc attach_macro_clock_pins {held advance_ps} {
  global clock_tap_buffer clock_tap_delay_ps first_vt
  set block [ord::get_db_block]
  set leaf [register_latency_ps]
  set target [expr {[dict get $leaf mean] - $advance_ps - $clock_tap_delay_ps}]
  set taps [clock_taps]
  utl::info FLW 121 [format "register clock latency %.1f ps, macro tap target %.1f ps, %d taps" \
    [dict get $leaf mean] $target [llength $taps]]

  # held pins by macro
  set macros [dict create]
  foreach {iterm net_name} $held {
    dict lappend macros [[$iterm getInst] getName] [list $iterm $net_name]
  }
  set master [[ord::get_db] findMaster [kit_cell $clock_tap_buffer $first_vt]]
  set report {}
  set index 0
  dict for {macro pins} $macros {
    lassign [lindex $pins 0] iterm net_name
    lassign [$iterm getAvgXY] ok mx my
    set best ""
    set best_cost 1e30
    foreach tap $taps {
      lassign $tap name arrival x y
      if {$arrival > $target + 15.0} continue
      # nearest tap among those that reach the target, the arrival breaking ties
      set distance [ord::dbu_to_microns [expr {abs($x - $mx) + abs($y - $my)}]]
      set cost [expr {$distance + abs($arrival - $target)}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best $tap
      }
    }
    if {$best eq ""} {
      foreach pin $pins {
        lassign $pin iterm net_name
        $iterm connect [$block findNet $net_name]
      }
      lappend report [list $macro $net_name root]
      continue
    }
    lassign $best tap_net arrival
    set buffer [odb::dbInst_create $block $master clock_tap_$index]
    set net [odb::dbNet_create $block clock_tap_${index}_clk]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [$block findNet $tap_net]
    [$buffer findITerm Y] connect $net
    foreach pin $pins {
      [lindex $pin 0] connect $net
    }
    $buffer setLocation $mx $my
    $buffer setPlacementStatus PLACED
    lappend report [list $macro $tap_net [format %.1f $arrival]]
    incr index
  }
  return $report
}

# The first taps come from arrivals before the macros' buffers and wires
# exist, so each tap buffer is moved, in a few rounds, to the tap that puts
# its macro's pin nearest to advance_ps ahead of the registers' mean.
proc tune_macro_clock_taps {advance_ps rounds} {
  set block [ord::get_db_block]
  for {set round 1} {$round <= $rounds} {incr round} {
    estimate_parasitics -placement
    set target [expr {[dict get [register_latency_ps] mean] - $advance_ps}]
    set taps [clock_taps]
    set moved 0
    foreach inst [$block getInsts] {
      if {![string match clock_tap_* [$inst getName]]} continue
      set load ""
      foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {![$iterm isOutputSignal]} {
          set load $iterm
          break
        }
      }
      if {$load eq ""} continue
      set measured [clock_arrival_ps [[$load getInst] getName]/[[$load getMTerm] getName]]
      set feed [clock_arrival_ps [$inst getName]/A]
      if {$measured eq "" || $feed eq ""} continue
      set error [expr {$measured - $target}]
      if {abs($error) <= 8.0} continue
      set want [expr {$feed - $error}]
      lassign [[$inst findITerm A] getAvgXY] ok bx by
      set best ""
      set best_cost 1e30
      foreach tap $taps {
        lassign $tap name arrival x y
        set distance [ord::dbu_to_microns [expr {abs($x - $bx) + abs($y - $by)}]]
        set cost [expr {abs($arrival - $want) + 0.5 * $distance}]
        if {$cost < $best_cost} {
          set best_cost $cost
          set best $name
        }
      }
      if {$best ne "" && $best ne [[[$inst findITerm A] getNet] getName]} {
        [$inst findITerm A] disconnect
        [$inst findITerm A] connect [$block findNet $best]
        incr moved
      }
    }
    utl::info FLW 122 "macro clock taps, round $round: $moved moved, target [format %.1f $target] ps"
    if {!$moved} break
  }
}

# Arrival at each macro clock pin against the registers' mean, once the
# buffers are in
proc report_macro_clock_pins {file masters pins} {
  set leaf [register_latency_ps]
  set stream [open $file a]
  puts $stream [format "registers: mean %.1f ps" [dict get $leaf mean]]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $masters} continue
    foreach pin $pins {
      set arrival [clock_arrival_ps [$inst getName]/$pin]
      if {$arrival eq ""} continue
      puts $stream [format "%-60s %7.1f ps, %+6.1f ps from the mean" [$inst getName]/$pin $arrival \
        [expr {$arrival - [dict get $leaf mean]}]]
    }
  }
  close $stream
}

# Latency of every register clock pin of one clock (macros left out): mean,
# minimum and maximum, in ps at the loaded corner
proc register_latency_ps {{clock ""}} {
  set times {}
  foreach pin [all_registers -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro]} continue
    if {$clock ne ""} {
      set clocks [get_property $pin clocks]
      if {[lsearch -exact [lmap c $clocks {get_name $c}] $clock] < 0} continue
    }
    if {[catch {get_property $pin arrival_max_rise} arrival]} continue
    if {$arrival ne ""} {
      lappend times $arrival
    }
  }
  if {![llength $times]} {
    return [dict create count 0 mean 0 min 0 max 0]
  }
  set sum 0.0
  foreach time $times {
    set sum [expr {$sum + $time}]
  }
  return [dict create count [llength $times] mean [expr {$sum / [llength $times]}] \
    min [tcl::mathfunc::min {*}$times] max [tcl::mathfunc::max {*}$times]]
}

# Latency and spread per clock, written to the stage's clock report
proc report_clock_tree {stage} {
  set stream [open [report_file $stage clock] w]
  set figures {}
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set latency [register_latency_ps $name]
    if {![dict get $latency count]} continue
    puts $stream [format "%-8s registers %6d  latency mean %6.1f  min %6.1f  max %6.1f  spread %5.1f ps" $name \
      [dict get $latency count] [dict get $latency mean] [dict get $latency min] [dict get $latency max] \
      [expr {[dict get $latency max] - [dict get $latency min]}]]
    dict set figures ${name}_latency_ps [format %.1f [dict get $latency mean]]
    dict set figures ${name}_spread_ps [format %.1f [expr {[dict get $latency max] - [dict get $latency min]}]]
  }
  close $stream
  report_clock_skew -digits 1 >> [report_file $stage clock]
  return $figures
}

# A hardened block's insertion delay at its clock pin, from the
# max_clock_tree_path arc of its timing view, in ps
proc view_insertion_ps {lib} {
  set stream [open $lib]
  set text [read $stream]
  close $stream
  if {![regexp {time_unit\s*:\s*"1(p|n)s"} $text -> unit]} {
    error "no time unit in $lib"
  }
  if {![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-\d.]+)"\)} $text -> delay]} {
    error "no max_clock_tree_path arc in $lib"
  }
  return [expr {$unit eq "n" ? 1000.0 * $delay : $delay}]
}

# The clock gate that a register's clock pin is behind, the nearest one up
# the tree through buffers, or "" for a register on the free branches
proc clock_gate_above {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set driver ""
    foreach each [$net getITerms] {
      if {[$each isOutputSignal]} {
        set driver [$each getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [$driver getMaster]
    if {[string match ICG* [$master getName]]} {
      return $driver
    }
    if {![string match BUF* [$master getName]]} {
      return ""
    }
    set iterm [$driver findITerm A]
  }
  return ""
}

# Register clock latencies of one clock, split by the clock gate above each:
# {free {arrival ...} GATE {arrival ...} ...}, in ps at the loaded corner
proc gated_register_latencies {clock} {
  set groups [dict create free {}]
  foreach pin [all_registers -clock $clock -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro]} continue
    if {[catch {get_property $pin arrival_max_rise} arrival] || $arrival eq ""} continue
    set gate [clock_gate_above [sta::sta_to_db_pin $pin]]
    dict lappend groups [expr {$gate eq "" ? "free" : [$gate getName]}] $arrival
  }
  return $groups
}

proc mean_of {values} {
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [expr {$sum / max([llength $values], 1)}]
}

# The tree builder balances the gated branches against the free ones coarsely,
# and mostly early: a gate's registers can sit 100 ps and more ahead of the
# free registers, and the gate itself earlier still, which takes that time
# from the path to its enable. Each gate whose registers' mean is early by
# more than half a buffer's delay gets buffers in front of its clock pin, in
# a few rounds of measuring, until that mean meets the free registers' mean.
# Late gated branches are left as they are.
proc balance_gated_branches {clock buffer rounds} {
  global first_vt
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster [kit_cell $buffer $first_vt]]
  set step_ps 20.0
  set added 0
  for {set round 1} {$round <= $rounds} {incr round} {
    estimate_parasitics -placement
    set groups [gated_register_latencies $clock]
    set target [mean_of [dict get $groups free]]
    set inserted 0
    set worst 0.0
    dict for {gate arrivals} $groups {
      if {$gate eq "free"} continue
      set early [expr {$target - [mean_of $arrivals]}]
      set worst [expr {max($worst, $early)}]
      set count [expr {int(floor($early / $step_ps + 0.5))}]
      if {$count < 1} continue
      set inst [$block findInst $gate]
      set clock_pin [$inst findITerm CLK]
      lassign [$clock_pin getAvgXY] ok x y
      for {set index 0} {$index < $count} {incr index} {
        set feed [$clock_pin getNet]
        set name clock_gate_delay_${added}
        set delay [odb::dbInst_create $block $master $name]
        set net [odb::dbNet_create $block ${name}_clk]
        $net setSigType CLOCK
        $clock_pin disconnect
        [$delay findITerm A] connect $feed
        [$delay findITerm Y] connect $net
        $clock_pin connect $net
        $delay setLocation $x $y
        $delay setPlacementStatus PLACED
        incr added
        incr inserted
      }
    }
    utl::info FLW 123 [format "gated branches, round %d: free registers' mean %.1f ps, earliest gate mean %.1f ps ahead, %d buffers added" \
      $round $target $worst $inserted]
    detailed_placement
    if {!$inserted} break
  }
  estimate_parasitics -placement
  return $added
}
