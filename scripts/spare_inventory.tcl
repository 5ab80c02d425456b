# Spare-cell inventory of one level's database: kind, place, clock, chain and use.
# Run by openroad with LEVEL, BUILD_DIR, DB (the database), OUT (the CSV) and
# optionally RUN (the run's name for the header).
source flow/lib/load.tcl
source flow/lib/dft.tcl
set_thread_count 1

set db_path $::env(DB)
set out_path $::env(OUT)
set run [expr {[info exists ::env(RUN)] ? $::env(RUN) : ""}]
read_db $db_path
set block [ord::get_db_block]

proc um {value} {
  return [expr {$value / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc kind_of {master} {
  regsub {_ASAP7_75t_[A-Z]+$} [$master getName] {} kind
  return $kind
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc pin_text {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# chains
# Each chain is walked back from its scan output to its scan input. A flop is
# left by SI, a buffer or scan gate by A, a lockup latch by D and a slice by
# the scan input of the same index as the scan output it was entered by. For
# every flop we keep the chain, its place counted from the scan input and the
# pin that its QN feeds on the chain, so that other loads of QN show as use.
set chain_of [dict create]
set chain_load [dict create]
set chain_length [dict create]
set chain_count 0
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> chain]} continue
  incr chain_count
  set net [$bterm getNet]
  set load ""
  set flops {}
  while {1} {
    if {$net eq "NULL"} {
      error "chain $chain is open before [expr {$load eq "" ? [$bterm getName] : [pin_text $load]}]"
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      set start [lmap port [$net getBTerms] {$port getName}]
      if {![regexp {^scan_in\[\d+\]$} [lindex $start 0]]} {
        error "chain $chain starts on net [$net getName], not on a scan input"
      }
      break
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    set cell [$master getName]
    if {[$master isBlock]} {
      if {![regexp {^scan_out\[(\d+)\]$} [[$driver getMTerm] getName] -> index]} {
        error "chain $chain passes [pin_text $driver]"
      }
      set load ""
      set net [[$inst findITerm "scan_in\[$index\]"] getNet]
      continue
    }
    if {[$master isSequential] && [$inst findITerm SI] ne "NULL"} {
      lappend flops $inst
      dict set chain_load [$inst getName] $load
      set input SI
    } elseif {[string match DLL* $cell]} {
      set input D
    } elseif {[string match BUF* $cell] || [string match scan_gate_* [$inst getName]]} {
      set input A
    } else {
      error "chain $chain passes [$inst getName] ($cell)"
    }
    set load [$inst findITerm $input]
    set net [$load getNet]
  }
  dict set chain_length $chain [llength $flops]
  set position 0
  foreach inst [lreverse $flops] {
    incr position
    dict set chain_of [$inst getName] [list $chain $position [llength $flops]]
  }
}
if {!$chain_count} {
  error "no scan outputs on $level"
}

# spares
proc tied {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return 0
  }
  set driver [driver_of $net]
  return [expr {$driver ne "" && [string match TIE* [[[$driver getInst] getMaster] getName]]}]
}

proc output_loads {iterm skip} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return {}
  }
  set loads {}
  foreach load [$net getITerms] {
    if {$load eq $iterm || $load eq $skip || ![$load isInputSignal]} continue
    lappend loads [pin_text $load]
  }
  foreach port [$net getBTerms] {
    lappend loads [$port getName]
  }
  return $loads
}

set rows {}
set counts [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} continue
  set master [$inst getMaster]
  set kind [kind_of $master]
  if {[string match spare_change1_* $name]} {
    set group change1
  } elseif {[regexp {^spare_(\d+)_} $name -> number]} {
    set group cluster_$number
  } else {
    error "spare $name belongs to no group"
  }
  set box [$inst getBBox]
  set x [format %.3f [um [expr {([$box xMin] + [$box xMax]) / 2.0}]]]
  set y [format %.3f [um [expr {([$box yMin] + [$box yMax]) / 2.0}]]]
  set clock ""
  set leaf ""
  set chain ""
  set position ""
  set wired {}

  if {[string match TIE* $kind]} {
    set use tie
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      foreach load [output_loads $iterm ""] {
        if {![string match spare_* $load]} {
          lappend wired "H or L to $load"
        }
      }
    }
    if {[llength $wired]} {
      set use wired
    }
  } elseif {[$master isSequential]} {
    set clock_pin [$inst findITerm CLK]
    set clock [clock_root $clock_pin]
    if {$clock eq ""} {
      error "spare flop $name has no clock port behind it"
    }
    set leaf [[$clock_pin getNet] getName]
    if {[dict exists $chain_of $name]} {
      lassign [dict get $chain_of $name] chain position length
      set position "$position of $length"
      set skip [dict get $chain_load $name]
    } else {
      set skip ""
      lappend wired "not on a chain"
    }
    if {![tied [$inst findITerm D]]} {
      lappend wired "D from [expr {[[$inst findITerm D] getNet] eq "NULL" ? "nothing" : [[[$inst findITerm D] getNet] getName]}]"
    }
    set se_net [[$inst findITerm SE] getNet]
    if {$se_net eq "NULL" || ![scan_enable_net $se_net]} {
      lappend wired "SE off $scan_enable_port"
    }
    set loads [output_loads [$inst findITerm QN] $skip]
    if {[llength $loads]} {
      lappend wired "QN to [join $loads { }]"
    }
    set use [expr {[llength $wired] ? "wired" : "free"}]
  } else {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
      if {![tied $iterm]} {
        set net [$iterm getNet]
        lappend wired "[[$iterm getMTerm] getName] from [expr {$net eq "NULL" ? "nothing" : [$net getName]}]"
      }
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      set loads [output_loads $iterm ""]
      if {[llength $loads]} {
        lappend wired "[[$iterm getMTerm] getName] to [join $loads { }]"
      }
    }
    set use [expr {[llength $wired] ? "wired" : "free"}]
  }

  dict incr counts "$kind,[expr {$clock eq "" ? "-" : $clock}],$use"
  lappend rows [list $name $kind $group $x $y $clock $leaf $chain $position $use [join $wired {; }]]
}
if {![llength $rows]} {
  error "no spare cells in $db_path"
}

# table
proc csv_field {value} {
  if {[regexp {[",]} $value]} {
    return "\"[string map {\" \"\"} $value]\""
  }
  return $value
}

set stream [open $out_path w]
set source "[file tail [file dirname $db_path]]/[file tail $db_path]"
puts $stream "# Spare cells of $level[expr {$run eq "" ? "" : ", run $run"}], read from $source."
puts $stream "# Generated by scripts/spare_inventory.tcl (make spare-inventory); do not edit by hand."
puts $stream "# Places are cell centres in um. A flop's clock is the port behind its clock pin,"
puts $stream "# its chain place is counted from the scan input. A spare is free when its inputs"
puts $stream "# are on spare ties (a flop's SI and SE on its chain and scan enable) and its"
puts $stream "# output drives nothing but the next chain element."
puts $stream [join {instance kind group x_um y_um clock clock_net chain chain_place use connections} ,]
foreach row [lsort -dictionary -index 0 $rows] {
  puts $stream [join [lmap value $row {csv_field $value}] ,]
}
close $stream

# summary
puts "spare inventory $level[expr {$run eq "" ? "" : " ($run)"}]: [llength $rows] cells, $chain_count chains walked"
foreach key [lsort [dict keys $counts]] {
  lassign [split $key ,] kind clock use
  puts [format "  %-10s %-8s %-6s %5d" $kind $clock $use [dict get $counts $key]]
}
foreach chain [lsort -integer [dict keys $chain_length]] {
  puts [format "  chain %2d: %5d flops of this level" $chain [dict get $chain_length $chain]]
}
puts "written to $out_path"
