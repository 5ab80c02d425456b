# Scan flop insertion and clock gate test enables

# Every DFFHQNx1 becomes an SDFHx1 of the same name, with SE on the scan
# enable port and SI on a tie-low net until the chains are stitched.
proc insert_scan_flops {} {
  global kit_plain_flop kit_scan_flop first_vt scan_enable_port
  set db [ord::get_db]
  set block [ord::get_db_block]
  set scan_master [$db findMaster [kit_cell $kit_scan_flop $first_vt]]
  set scan_enable [$block findNet $scan_enable_port]
  if {$scan_enable eq "NULL"} {
    error "no net on the scan enable port $scan_enable_port"
  }

  set flops {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential]} continue
    set cell [$master getName]
    if {[string match "${kit_plain_flop}_*" $cell]} {
      lappend flops $inst
    } elseif {![string match "ICG*" $cell] && ![string match "SDFH*" $cell]} {
      error "register $cell ([$inst getName]) has no scan twin"
    }
  }

  set tie_master [$db findMaster [kit_cell TIELOx1 $first_vt]]
  set tie [odb::dbInst_create $block $tie_master scan_in_tie_cell]
  set tie_net [odb::dbNet_create $block scan_in_tie]
  [$tie findITerm L] connect $tie_net

  foreach inst $flops {
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan findITerm $pin] connect $net
      }
    }
    [$scan findITerm SE] connect $scan_enable
    [$scan findITerm SI] connect $tie_net
  }
  utl::info FLW 101 "scan flops inserted: [llength $flops]"
  return [llength $flops]
}

proc check_clock_gates {} {
  global scan_enable_port
  set bad 0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match "ICG*" [[$inst getMaster] getName]]} continue
    incr count
    set net [[$inst findITerm SE] getNet]
    if {$net eq "NULL" || [$net getName] ne $scan_enable_port} {
      utl::warn FLW 102 "clock gate [$inst getName] has SE off $scan_enable_port"
      incr bad
    }
  }
  if {$bad} {
    error "$bad clock gates have SE off $scan_enable_port"
  }
  utl::info FLW 103 "clock gates with SE on $scan_enable_port: $count"
}

# Scan chain stitching by location

# The clock port that a register pin's clock comes from, through clock gates
# and any buffers ahead of the tree.
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 256} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match BUF* $master] || [string match CKINV* $master] || [string match INV* $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc inst_xy {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc iterm_xy {iterm} {
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} {
    return [inst_xy [$iterm getInst]]
  }
  return [list $x $y]
}

# Order items {name length x y ...} along vertical bands of the given width,
# alternating direction from band to band.
proc serpentine_order {items band} {
  set keyed {}
  foreach item $items {
    lassign $item name length x y
    set column [expr {int($x / $band)}]
    set along [expr {($column % 2) ? -$y : $y}]
    lappend keyed [list $column $along $item]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

# Order items by clock leaf: the leaves' centroids along the bands, then the
# items of each leaf along the bands. Neighbours on a chain then mostly share
# a tree buffer, and only the links between leaves see clock skew, which at
# the fast corner the scan input's hold cannot take.
proc leaf_order {items band} {
  set leaves [dict create]
  foreach item $items {
    dict lappend leaves [lindex $item 7] $item
  }
  set centres {}
  dict for {leaf members} $leaves {
    set sum_x 0
    set sum_y 0
    foreach item $members {
      incr sum_x [lindex $item 2]
      incr sum_y [lindex $item 3]
    }
    set count [llength $members]
    lappend centres [list $leaf 0 [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  }
  set ordered {}
  foreach centre [serpentine_order $centres $band] {
    lappend ordered {*}[serpentine_order [dict get $leaves [lindex $centre 0]] $band]
  }
  return $ordered
}

# Cut an ordered list into count pieces of about equal total length.
proc cut_chains {items count} {
  set total 0
  foreach item $items {
    incr total [lindex $item 1]
  }
  set chains {}
  set chain {}
  set done 0
  set index 0
  foreach item $items {
    lappend chain $item
    incr done [lindex $item 1]
    set first_stage [regexp {sync.*stage1} [lindex $item 0]]
    if {$index < $count - 1 && !$first_stage && $done >= ($index + 1) * $total / double($count)} {
      lappend chains $chain
      set chain {}
      incr index
    }
  }
  lappend chains $chain
  while {[llength $chains] < $count} {
    lappend chains {}
  }
  return $chains
}

# A synchronizer's second stage follows its first directly, so that no chain
# ends on a first stage and the first stage drives only its own partner.
proc keep_synchronizer_pairs {items} {
  set second {}
  foreach item $items {
    set name [lindex $item 0]
    if {[regexp {sync.*stage2} $name]} {
      dict set second $name $item
    }
  }
  set ordered {}
  set paired {}
  foreach item $items {
    set name [lindex $item 0]
    if {[dict exists $second $name]} continue
    lappend ordered $item
    if {[regexp {sync.*stage1} $name]} {
      set partner [string map {stage1 stage2} $name]
      if {![dict exists $second $partner]} {
        error "synchronizer first stage $name has no second stage $partner on the chain"
      }
      lappend ordered [dict get $second $partner]
      lappend paired $partner
    }
  }
  foreach name [dict keys $second] {
    if {$name ni $paired} {
      error "synchronizer second stage $name has no first stage on the chain"
    }
  }
  return $ordered
}

# The net that an output pin drives, made if the pin is unconnected.
proc net_name {net} {
  return [expr {$net eq "NULL" ? "" : [$net getName]}]
}

proc output_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

proc make_buffer {name master_name input_net output_net xy} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create $block $master $name]
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $output_net
  $inst setLocation {*}$xy
  $inst setPlacementStatus PLACED
  return $inst
}

# The net behind a scan input port that the chain's first element reads: the
# output of the port's buffer, which is added if the port has none.
proc scan_input_net {port chain} {
  global first_vt
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set port_net [$bterm getNet]
  foreach iterm [$port_net getITerms] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "A"} {
      return [[$inst findITerm Y] getNet]
    }
  }
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
  }
  set net [odb::dbNet_create $block scan_chain${chain}_in]
  lassign [iterm_xy_bterm $bterm] x y
  make_buffer scan_chain${chain}_in_buffer [kit_cell BUFx4 $first_vt] $port_net $net [list $x $y]
  return $net
}

proc iterm_xy_bterm {bterm} {
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The scan output port takes the chain's last net through a buffer: the
# port's own buffer is kept where there is one, else one is added, and the
# constant that drove it until now is removed.
proc connect_scan_output {port chain net} {
  global first_vt
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set port_net [$bterm getNet]
  set driver ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set buffer [$driver getInst]
    set old [[$buffer findITerm A] getNet]
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $net
    remove_dead_driver $old
    return
  }
  if {$driver ne ""} {
    $driver disconnect
    remove_dead_driver_inst [$driver getInst]
  }
  lassign [iterm_xy_bterm $bterm] x y
  make_buffer scan_chain${chain}_out_buffer [kit_cell BUFx4 $first_vt] $net $port_net [list $x $y]
}

# A tie cell or buffer left with no load is removed, with its net.
proc remove_dead_driver {net} {
  if {$net eq "NULL"} return
  set loads 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    if {$driver ne ""} {
      remove_dead_driver_inst $driver
    }
  }
}

proc remove_dead_driver_inst {inst} {
  set master [[$inst getMaster] getName]
  if {![string match TIE* $master] && ![string match BUF* $master]} return
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
      set loads 0
      foreach other [$net getITerms] {
        if {![$other isOutputSignal]} {
          incr loads
        }
      }
      if {$loads || [llength [$net getBTerms]]} return
    }
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    remove_dead_driver $net
  }
}

# Stitch the level's chains on the built clock tree. Every scan flop is
# taken, spares too. Flops are grouped by the clock port behind them, ordered
# by clock leaf and location and cut into chains of about equal length;
# domains are never mixed. At the top
# the slices' own chains are segments of the top chains, each followed by a
# lockup latch, because the slice's last flop and the next element sit on
# different branches of the tree, unless the slice ends the chain. The chains
# are listed in
# reports/scan_chains.tsv.
# A net of the scan enable's tree: the port's own net, or one that a buffer
# drives from it (a spare's tied SE is neither).
proc scan_enable_net {net} {
  global scan_enable_port
  while {1} {
    if {[$net getSigType] ne "SIGNAL"} {
      return 0
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $scan_enable_port} {
        return 1
      }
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
    set net [[$driver findITerm A] getNet]
    if {$net eq "NULL"} {
      return 0
    }
  }
}

# A hardened block's scan input takes the chain through an AND with the scan
# enable, so that it reads 0 outside shift as its tie does in the RTL. The
# enable comes from the scan enable net of the nearest scan flop or clock
# gate, a leaf of the enable's buffer tree.
proc scan_enable_gate {iterm chain_net name} {
  global first_vt
  set block [ord::get_db_block]
  lassign [iterm_xy $iterm] x y
  if {![info exists ::scan_enable_sinks]} {
    set ::scan_enable_sinks {}
    foreach inst [$block getInsts] {
      set se [$inst findITerm SE]
      if {$se eq "NULL" || [$se getNet] eq "NULL"} continue
      if {![scan_enable_net [$se getNet]]} continue
      lappend ::scan_enable_sinks [list {*}[inst_xy $inst] [$se getNet]]
    }
  }
  set best ""
  set best_distance 0
  foreach sink $::scan_enable_sinks {
    lassign $sink ix iy net
    set distance [expr {abs($ix - $x) + abs($iy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no scan enable net near [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  set out [odb::dbNet_create $block ${name}_y]
  set gate [odb::dbInst_create $block [[ord::get_db] findMaster [kit_cell AND2x2 $first_vt]] $name]
  [$gate findITerm A] connect $chain_net
  [$gate findITerm B] connect $best
  [$gate findITerm Y] connect $out
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  return $out
}

# Each chain begins and ends on a register near its ports, where the plan
# asks for it (port_ends). A level's ports can stand far from the stretch of
# the die that its chain's location order covers: at the top every scan port
# is on the south edge in the channel between slice columns 1 and 2, and in
# T25 the scan port paths crossed up to half the die (scan_out[14] -342.2 ps
# at global route against the port budget). The 2 x count flops nearest the
# ports' centre, synchronizer stages and spares left out, are taken out of the
# order before it is cut, and each chain gets two of them, nearest first, as
# its first and last element; the chain's own stretch then hangs between them
# on two long links, which are register to register paths of a whole period.
# Returns {ends items}, ends as {head0 tail0 head1 tail1 ...}.
proc chain_port_ends {items first_chain count} {
  set block [ord::get_db_block]
  set sum_x 0.0
  set sum_y 0.0
  set ports 0
  for {set index $first_chain} {$index < $first_chain + $count} {incr index} {
    foreach name [list "scan_in\[$index\]" "scan_out\[$index\]"] {
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL"} {
        error "no port $name for the chain ends"
      }
      lassign [iterm_xy_bterm $bterm] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr ports
    }
  }
  set centre_x [expr {$sum_x / $ports}]
  set centre_y [expr {$sum_y / $ports}]
  set candidates {}
  foreach item $items {
    lassign $item name length x y kind
    if {$kind ne "flop" || [regexp {sync|^spare_} $name]} continue
    lappend candidates [list [expr {abs($x - $centre_x) + abs($y - $centre_y)}] $name $item]
  }
  if {[llength $candidates] < 2 * $count} {
    error "only [llength $candidates] registers for the ends of $count chains"
  }
  set nearest [lrange [lsort -real -index 0 $candidates] 0 [expr {2 * $count - 1}]]
  set ends {}
  set taken [dict create]
  foreach candidate $nearest {
    lappend ends [lindex $candidate 2]
    dict set taken [lindex $candidate 1] 1
  }
  set rest {}
  foreach item $items {
    if {![dict exists $taken [lindex $item 0]]} {
      lappend rest $item
    }
  }
  utl::info FLW 105 [format "chain ends: %d registers within %.1f um of the ports' centre" \
    [llength $ends] [ord::dbu_to_microns [expr {round([lindex $nearest end 0])}]]]
  return [list $ends $rest]
}

proc stitch_scan_chains {plan} {
  global first_vt kit_scan_flop build
  set block [ord::get_db_block]
  set tie_nets {}

  # registers by clock domain
  set domains [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match "${kit_scan_flop}_*" [$master getName]]} continue
    set root [clock_root [$inst findITerm CLK]]
    if {$root eq ""} {
      error "scan flop [$inst getName] has no clock port behind it"
    }
    lassign [inst_xy $inst] x y
    set leaf [[[$inst findITerm CLK] getNet] getName]
    dict lappend domains $root [list [$inst getName] 1 $x $y flop $inst "" $leaf]
  }

  # slice chains as segments of the clk chains
  if {[dict exists $plan slice_chains]} {
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] ne "rop_slice"} continue
      foreach {index length} [dict get $plan slice_chains] {
        set in_pin [$inst findITerm "scan_in\[$index\]"]
        lassign [iterm_xy $in_pin] x y
        dict lappend domains clk [list [$inst getName]/$index $length $x $y segment $inst $index \
          [$inst getName]/$index]
      }
    }
  }

  set rows {}
  set chain_index 0
  foreach {domain count} [dict get $plan chains] {
    if {![dict exists $domains $domain]} {
      error "no scan flops on clock $domain"
    }
    set items [leaf_order [dict get $domains $domain] [ord::microns_to_dbu [dict get $plan band]]]
    set items [keep_synchronizer_pairs $items]
    set ends {}
    if {[dict exists $plan port_ends] && [dict get $plan port_ends]} {
      lassign [chain_port_ends $items $chain_index $count] ends items
    }
    foreach chain [cut_chains $items $count] {
      if {![llength $chain]} {
        error "chain $chain_index on $domain is empty"
      }
      if {[llength $ends]} {
        set chain [list [lindex $ends 0] {*}$chain [lindex $ends 1]]
        set ends [lrange $ends 2 end]
      }
      set previous [scan_input_net "scan_in\[$chain_index\]" $chain_index]
      set flops 0
      set latches 0
      set link 0
      foreach item $chain {
        lassign $item name length x y kind inst index leaf
        if {$kind eq "flop"} {
          set si [$inst findITerm SI]
          set old [$si getNet]
          $si disconnect
          lappend tie_nets [net_name $old]
          $si connect $previous
          set previous [output_net [$inst findITerm QN] scan_link_${chain_index}_$link]
          incr flops
        } else {
          set si [$inst findITerm "scan_in\[$index\]"]
          set old [$si getNet]
          $si disconnect
          lappend tie_nets [net_name $old]
          $si connect [scan_enable_gate $si $previous scan_gate_${chain_index}_$link]
          set so [$inst findITerm "scan_out\[$index\]"]
          set out_net [$so getNet]
          if {$out_net ne "NULL"} {
            foreach load [$out_net getITerms] {
              if {![$load isOutputSignal]} {
                $load disconnect
              }
            }
          }
          set out_net [output_net $so scan_slice_${chain_index}_$link]
          # A chain that ends in a slice goes to its port without a latch: the
          # port is strobed at 40% of the period in both modes, which a latch
          # opening on the falling edge would leave 89 ps to reach in func.
          if {$link == [llength $chain] - 1} {
            set previous $out_net
            incr flops $length
            incr link
            continue
          }
          set latch_net [odb::dbNet_create $block scan_lockup_${chain_index}_${link}_q]
          set latch [odb::dbInst_create $block [[ord::get_db] findMaster [kit_cell DLLx1 $first_vt]] scan_lockup_${chain_index}_$link]
          [$latch findITerm D] connect $out_net
          # The latch takes the clock of the slice it follows, from the net
          # on the slice's clock pin; on the port's net, 64 latches spread
          # over the die would load the root of the tree.
          [$latch findITerm CLK] connect [[$inst findITerm clk] getNet]
          [$latch findITerm Q] connect $latch_net
          lassign [iterm_xy $so] lx ly
          $latch setLocation $lx $ly
          $latch setPlacementStatus PLACED
          set previous $latch_net
          incr flops $length
          incr latches
        }
        incr link
      }
      connect_scan_output "scan_out\[$chain_index\]" $chain_index $previous
      # every scan flop inverts; the latches and buffers do not
      lappend rows [list $chain_index $domain "scan_in\[$chain_index\]" "scan_out\[$chain_index\]" $flops $latches $flops]
      incr chain_index
    }
  }

  foreach name [lsort -unique $tie_nets] {
    set net [$block findNet $name]
    if {$name ne "" && $net ne "NULL"} {
      remove_dead_driver $net
    }
  }

  set stream [open $build/reports/scan_chains.tsv w]
  puts $stream "chain\tclock\tscan_in\tscan_out\tflops\tlatches\tinverting"
  foreach row $rows {
    puts $stream [join $row \t]
  }
  close $stream
  utl::info FLW 104 "scan chains stitched: [llength $rows]"
}

# Chain lengths of a hardened level, {index flops ...}, from its chain list
proc chain_lengths {file} {
  set stream [open $file]
  gets $stream
  set lengths {}
  while {[gets $stream line] >= 0} {
    lassign [split $line \t] chain clock scan_in scan_out flops
    lappend lengths $chain $flops
  }
  close $stream
  return $lengths
}
