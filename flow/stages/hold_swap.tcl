# Hold and setup on the routed database by threshold voltage swaps
#
# What hold repair on estimated and globally routed wires leaves after
# detailed routing is taken here without a new cell or wire: a cell on the
# data path of a hold miss is swapped for the same cell in a slower Vt
# (SLVT to LVT, LVT to RVT). The three flavors share every layout layer but
# the Vt implant, so the routing stays as it is and only the GDS changes. A
# swap is made only where the cell's worst setup slack keeps
# hold_swap_setup_keep_ps. Rounds repeat until no miss is left or a round
# finds nothing to swap. Timing is on this database's own extraction, at SS
# and FF in one session (the extraction comes from a session of its own,
# flow/stages/extract.tcl); hold_swap_margin_ps covers the difference from the
# sign-off extraction. Setup misses left after that go the other way.
source flow/lib/load.tcl
source flow/lib/report.tcl

# The routed database: the routed repair's where the level has one.
set from [expr {[info exists routed_repair] && $routed_repair ? "5_2_repair" : "5_route"}]
load_stage $from SS_FF
set ::clock_tree_built 1
read_constraints
source flow/$level/clock.tcl
set_propagated_clock [all_clocks]
# the extraction of flow/stages/extract.tcl
set spef $build/$from.spef
if {![file exists $spef]} {
  error "no extraction $spef of the routed database"
}
foreach corner {SS FF} {
  read_spef -corner $corner $spef
}
# The figures before the swaps come from the worst slacks alone: path ends
# found after report_checks in this session stopped it with a segmentation
# fault.
utl::info FLW 179 [format "before the swaps: setup %.1f ps, hold %.1f ps" \
  [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::worst_slack_cmd min]}]]

set margin $hold_swap_margin_ps
set keep $hold_swap_setup_keep_ps
# A path end's slack in ps. get_property on a path end stopped this stage
# with a segmentation fault after the in-session extraction, so the path
# end's own method is read, in seconds.
proc path_slack_ps {path_end} {
  return [expr {1e12 * [$path_end slack]}]
}

# the next faster flavor of a master, or "" where there is none
proc faster_master {name} {
  foreach {from to} {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL} {
    if {[string match *$from $name]} {
      set faster [string range $name 0 end-[string length $from]]$to
      if {[[ord::get_db] findMaster $faster] ne "NULL"} {
        return $faster
      }
      return ""
    }
  }
  return ""
}

# the next slower flavor of a master, or "" where there is none
proc slower_master {name} {
  foreach {from to} {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R} {
    if {[string match *$from $name]} {
      set slower [string range $name 0 end-[string length $from]]$to
      if {[[ord::get_db] findMaster $slower] ne "NULL"} {
        return $slower
      }
      return ""
    }
  }
  return ""
}

# The paths under a slack limit, as {endpoint slack_ps {{pin instance} ...}}
# with the data path's driving pins from the endpoint back to the
# startpoint; the launch clock's pins, which follow the launching register's
# clock pin in the list, are left out. Everything is read off the path ends
# before anything changes: a swap, or a timing query after one, frees them
# (a segmentation fault in T23's test).
proc failing_paths {delay limit_ps} {
  set paths {}
  foreach path_end [find_timing_paths -path_delay $delay -group_path_count 1000000 \
                      -endpoint_path_count 1 -slack_max $limit_ps] {
    lappend paths [list [$path_end pin] [path_slack_ps $path_end] [[$path_end path] pins]]
  }
  set result {}
  foreach path $paths {
    lassign $path end_pin slack pins
    set drivers {}
    foreach pin $pins {
      set direction [get_property $pin direction]
      set cell [get_cells -quiet -of_objects $pin]
      if {$direction eq "input" && $cell ne "" && [get_property $pin lib_pin_name] in {CLK clk}} break
      if {$direction ne "output" || $cell eq "" || [get_property $cell is_macro]} continue
      lappend drivers [list $pin [get_full_name $cell]]
    }
    lappend result [list [get_full_name $end_pin] $slack $drivers]
  }
  return $result
}

proc worst_slack {paths} {
  set worst 1e30
  foreach path $paths {
    set worst [expr {min($worst, [lindex $path 1])}]
  }
  return $worst
}

# One round: for each path, its drivers in order are offered a swap (to the
# flavor that next_master gives) where the other check's slack at the pin,
# read before any swap of the round, keeps keep_ps; at most one swap a path
# where first_only is set, else every driver that qualifies. Returns the
# number of swaps.
proc swap_round {paths other_check keep_ps next_master first_only label stream} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set candidates {}
  foreach path $paths {
    lassign $path endpoint slack drivers
    set chosen {}
    foreach entry $drivers {
      lassign $entry pin name
      set inst [$block findInst $name]
      if {$inst eq "NULL" || [$inst isDoNotTouch]} continue
      set from [[$inst getMaster] getName]
      set to [$next_master $from]
      if {$to eq ""} continue
      set other [get_property $pin $other_check]
      if {$other eq "" || $other < $keep_ps} continue
      lappend chosen [list $name $from $to $other]
      if {$first_only} break
    }
    lappend candidates [list $endpoint $slack $chosen]
  }
  set touched [dict create]
  foreach candidate $candidates {
    lassign $candidate endpoint slack chosen
    foreach entry $chosen {
      lassign $entry name from to other
      if {[dict exists $touched $name]} continue
      dict set touched $name 1
      [$block findInst $name] swapMaster [$db findMaster $to]
      puts $stream [join [list $label $name $from $to $endpoint [format %.1f $slack] [format %.1f $other]] \t]
    }
  }
  return [dict size $touched]
}

set stream [open $build/reports/5_3_swap.tsv w]
puts $stream "# Vt swaps for hold and setup on the routed database, written by flow/stages/hold_swap.tcl"
puts $stream "round\tinstance\tfrom\tto\tendpoint\tslack_ps\tother_slack_ps"

# Clock leaf buffers first, since their swaps move hold and setup at every
# sink: the specification holds clock pins to 60 ps of slew at TT, and
# sign-off read 73.5 ps at 3 pins of T26 (76.1 ps at SS here). A leaf buffer
# with a register clock pin over clock_swap_slew_ss_ps at SS goes one Vt
# faster. (Port registers' skew is not steered here: on T26 this stage's SS
# arrivals gave a mean of 549.9 ps with 125 port registers late by over
# 38.5 ps and none early, where sign-off read a mean of 540.4 ps with 68 early
# by over 44.45 ps, so swaps steered by these figures would not follow
# sign-off's.)
proc clock_leaf_swaps {stream} {
  global clock_swap_slew_ss_ps
  set block [ord::get_db_block]
  set db [ord::get_db]
  set wanted [dict create]
  # register clock pins with a slow slew at SS
  set slow 0
  set slews {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set clock_pin [get_pins -quiet "[get_full_name [get_cells -quiet [$inst getName]]]/CLK"]
    if {$clock_pin eq ""} continue
    set slew [get_property $clock_pin slew_max]
    if {$slew eq ""} continue
    lappend slews [list $slew [$inst getName]]
    if {$slew <= $clock_swap_slew_ss_ps} continue
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} continue
    incr slow
    dict set wanted [[$driver getInst] getName] faster
  }
  foreach entry [lrange [lsort -real -decreasing -index 0 $slews] 0 4] {
    utl::info FLW 185 [format "clock slew at SS %.1f ps at %s/CLK" {*}$entry]
  }
  set swapped 0
  dict for {leaf way} $wanted {
    set inst [$block findInst $leaf]
    set from [[$inst getMaster] getName]
    set to [expr {$way eq "slower" ? [slower_master $from] : [faster_master $from]}]
    if {$to eq ""} continue
    $inst swapMaster [$db findMaster $to]
    puts $stream [join [list clock $leaf $from $to $way "" ""] \t]
    incr swapped
  }
  utl::info FLW 184 "clock leaf swaps: $slow clock pins over $clock_swap_slew_ss_ps ps of slew at SS, $swapped leaf buffers swapped"
  return $swapped
}
set clock_swaps 0
if {[info exists clock_swap_slew_ss_ps]} {
  set clock_swaps [clock_leaf_swaps $stream]
}
set total 0
for {set round 1} {$round <= $hold_swap_rounds} {incr round} {
  set paths [failing_paths min $margin]
  if {![llength $paths]} break
  set count [swap_round $paths slack_max $keep slower_master 1 hold$round $stream]
  utl::info FLW 180 [format "hold swaps, round %d: %d endpoints under %.0f ps (worst %.1f ps), %d cells swapped" \
    $round [llength $paths] $margin [worst_slack $paths] $count]
  incr total $count
  if {!$count} break
}

# Setup misses that remain are taken the other way: every cell on the path
# that has a faster flavor goes to it where its worst hold slack keeps
# hold_swap_hold_keep_ps.
set setup_total 0
for {set round 1} {$round <= $hold_swap_rounds} {incr round} {
  set paths [failing_paths max 0]
  if {![llength $paths]} break
  set count [swap_round $paths slack_min $hold_swap_hold_keep_ps faster_master 0 setup$round $stream]
  utl::info FLW 182 [format "setup swaps, round %d: %d endpoints under 0 ps (worst %.1f ps), %d cells swapped" \
    $round [llength $paths] [worst_slack $paths] $count]
  incr setup_total $count
  if {!$count} break
}
# Data slew last: the driver of every net with a load pin over
# slew_swap_limit_ps at SS goes one Vt faster where its worst hold slack
# keeps hold_swap_hold_keep_ps. On T27 this stage's extraction gave the same
# slews at SS as sign-off's (329.8 ps at _45461_/A1 in both), 13 pins over
# 320 ps on two nets of placement buffers, after the routed repair's
# electrical repair had run on the route stage's wires.
set slew_swaps 0
if {[info exists slew_swap_limit_ps]} {
  set block [ord::get_db_block]
  set drivers [dict create]
  set over 0
  foreach pin [get_pins -hierarchical -filter "direction==input"] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $slew_swap_limit_ps} continue
    incr over
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
      dict set drivers [get_full_name [get_cells -of_objects $driver]] $driver
    }
  }
  dict for {name driver} $drivers {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL" || [$inst isDoNotTouch] || [[$inst getMaster] isBlock]} continue
    set from [[$inst getMaster] getName]
    set to [faster_master $from]
    if {$to eq ""} continue
    set hold [get_property $driver slack_min]
    if {$hold ne "" && $hold < $hold_swap_hold_keep_ps} continue
    $inst swapMaster [[ord::get_db] findMaster $to]
    puts $stream [join [list slew $name $from $to "" "" [format %.1f $hold]] \t]
    incr slew_swaps
  }
  utl::info FLW 186 "slew swaps: $over input pins over $slew_swap_limit_ps ps at SS, [dict size $drivers] drivers, $slew_swaps swapped"
}
close $stream
utl::info FLW 181 "Vt swaps: $total cells to a slower Vt for hold, $setup_total to a faster one for setup"
report_placed 5_3_swap [dict create hold_swaps $total setup_swaps $setup_total clock_swaps $clock_swaps slew_swaps $slew_swaps]
save_stage 5_3_swap
