# Static IR drop of the top's grid down to the points on the slices' M6 pins
# where the slice's own run draws its current (make check-ir-top). That run
# takes the pins as ideal sources, so the two drops add up. Sign-off's run
# draws each pin's share at the pin's middle instead, which no cell does.
foreach name {TOP_DB POWER_TSV SLICE_IR SLICE_MW SOURCES LIMIT_PCT OUT_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL ir-top: $name is not set"
    exit 1
  }
}
foreach path [list $::env(TOP_DB) $::env(POWER_TSV) $::env(SOURCES) \
    $::env(SLICE_IR)/VDD.current.csv $::env(SLICE_IR)/VSS.current.csv] {
  if {![file exists $path]} {
    puts "FAIL ir-top: $path is missing"
    exit 1
  }
}
file mkdir $::env(OUT_DIR)
read_db $::env(TOP_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# sheet resistances
# The platform gives M8 and M9 none, which stops the solver (PSM-0021). They
# get M7's, as the extraction rules and sign-off have it.
set m7_ohms [[$tech findLayer M7] getResistance]
foreach name {M8 M9} {
  set layer [$tech findLayer $name]
  if {[$layer getResistance] == 0} {
    $layer setResistance $m7_ohms
  }
}

# supplies
set supply 0.7
foreach net [$block getNets] {
  if {[$net getSigType] eq "POWER"} {
    set_pdnsim_net_voltage -net [$net getName] -voltage $supply
  } elseif {[$net getSigType] eq "GROUND"} {
    set_pdnsim_net_voltage -net [$net getName] -voltage 0
  }
}

# top instance power
set powers [dict create]
set file [open $::env(POWER_TSV)]
gets $file
while {[gets $file line] >= 0} {
  set fields [split $line "\t"]
  if {[llength $fields] != 6} {
    puts "FAIL ir-top: unparsed line in $::env(POWER_TSV): $line"
    exit 1
  }
  dict set powers [lindex $fields 0] [lindex $fields 5]
}
close $file
set slices {}
set top_watts 0.0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[[$inst getMaster] getName] eq "rop_slice"} {
    lappend slices $inst
    psm::set_inst_power $inst [sta::cmd_scene] 0.0
  } elseif {[dict exists $powers $name]} {
    set watts [dict get $powers $name]
    psm::set_inst_power $inst [sta::cmd_scene] $watts
    set top_watts [expr {$top_watts + $watts}]
  }
}
if {[llength $slices] != 8} {
  puts "FAIL ir-top: [llength $slices] slices in the database"
  exit 1
}

# slice draw points
# Every V5 cut array under a slice's M6 pin in the slice's own run is a point
# where the slice's cells draw current from that pin, in slice coordinates.
set draws [dict create]
foreach net_name {VDD VSS} {
  set path $::env(SLICE_IR)/$net_name.current.csv
  set file [open $path]
  gets $file
  set points {}
  set amps 0.0
  while {[gets $file line] >= 0} {
    set fields [split $line ,]
    if {[llength $fields] != 7} {
      puts "FAIL ir-top: unparsed line in $path: $line"
      exit 1
    }
    lassign $fields layer0 x0 y0 layer1 x1 y1 current
    if {$layer0 eq "M6" && $layer1 eq "M5"} {
      lappend points [list $x0 $y0 [expr {abs($current)}]]
    } elseif {$layer0 eq "M5" && $layer1 eq "M6"} {
      lappend points [list $x1 $y1 [expr {abs($current)}]]
    } else {
      continue
    }
    set amps [expr {$amps + abs([lindex $points end 2])}]
  }
  close $file
  set slice_amps [expr {$::env(SLICE_MW) / 1000.0 / $supply}]
  if {![llength $points] || abs($amps - $slice_amps) > 0.01 * $slice_amps} {
    puts [format "FAIL ir-top: %s draws %.2f mA at %d points in %s, the slice's power %.2f mA" \
      $net_name [expr {$amps * 1000}] [llength $points] $path [expr {$slice_amps * 1000}]]
    exit 1
  }
  dict set draws $net_name $points
}

# load cells
# One small block cell per net, with a pin on M6 only, stands at each draw
# point on the slice's pin and carries that point's power. The slice itself
# draws nothing. They are read from a LEF, since the solver looks up the
# timing library of every cell and stops on one made in the database alone.
set lef [file join $::env(OUT_DIR) ir_loads.lef]
set file [open $lef w]
puts $file "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;"
foreach {net_name use} {VDD POWER VSS GROUND} {
  puts $file "MACRO ir_load_$net_name\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  SIZE 0.064 BY 0.288 ;"
  puts $file "  PIN $net_name\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER M6 ;\n        RECT 0 0 0.064 0.288 ;\n    END\n  END $net_name"
  puts $file "END ir_load_$net_name"
}
puts $file "END LIBRARY"
close $file
read_lef -library $lef
set half_width [expr {[ord::microns_to_dbu 0.064] / 2}]
set half_height [expr {[ord::microns_to_dbu 0.288] / 2}]
set loads [dict create]
foreach net_name {VDD VSS} {
  set master [[ord::get_db] findMaster ir_load_$net_name]
  if {$master eq "NULL"} {
    puts "FAIL ir-top: ir_load_$net_name was not read from $lef"
    exit 1
  }
  dict set loads $net_name $master
}
set load_count [dict create VDD 0 VSS 0]
foreach slice $slices {
  set box [$slice getBBox]
  set mirrored [expr {[$slice getOrient] eq "MX"}]
  if {!$mirrored && [$slice getOrient] ne "R0"} {
    puts "FAIL ir-top: [$slice getName] is placed [$slice getOrient]"
    exit 1
  }
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set index 0
    foreach point [dict get $draws $net_name] {
      lassign $point x y amps
      set x [expr {[$box xMin] + [ord::microns_to_dbu $x]}]
      set y [expr {$mirrored ? [$box yMax] - [ord::microns_to_dbu $y] : [$box yMin] + [ord::microns_to_dbu $y]}]
      set load [odb::dbInst_create $block [dict get $loads $net_name] ir_load_[$slice getName]_${net_name}_$index]
      $load setLocation [expr {$x - $half_width}] [expr {$y - $half_height}]
      $load setPlacementStatus FIRM
      [$load findITerm $net_name] connect $net
      psm::set_inst_power $load [sta::cmd_scene] [expr {$amps * $supply}]
      incr index
    }
    dict incr load_count $net_name $index
  }
}
puts [format "power %.1f mW, of which slices %.1f mW at %d VDD and %d VSS points" \
  [expr {$top_watts * 1000 + [llength $slices] * $::env(SLICE_MW)}] \
  [expr {[llength $slices] * $::env(SLICE_MW)}] [dict get $load_count VDD] [dict get $load_count VSS]]

# bump points
set sources [dict create VDD {} VSS {}]
set net_name ""
set file [open $::env(SOURCES)]
while {[gets $file line] >= 0} {
  if {[regexp {^sources\.(\w+) = \[} $line -> net_name]} continue
  if {[regexp {^\]} $line]} {
    set net_name ""
    continue
  }
  if {$net_name eq ""} continue
  foreach {-> layer x y} [regexp -all -inline {\["(\w+)", ([0-9.]+), ([0-9.]+)\]} $line] {
    dict lappend sources $net_name [list $layer $x $y]
  }
}
close $file

# The solver feeds a net over its pins, so the block pins become wires and
# the bump points the only pins.
set failed 0
foreach net_name {VDD VSS} {
  set points [dict get $sources $net_name]
  if {![llength $points]} {
    puts "FAIL ir-top: no sources for $net_name in $::env(SOURCES)"
    exit 1
  }
  set net [$block findNet $net_name]
  set wire [odb::dbSWire_create $net ROUTED]
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
      }
      odb::dbBPin_destroy $pin
    }
  }
  set port [lindex [$net getBTerms] 0]
  set pin [odb::dbBPin_create $port]
  foreach point $points {
    lassign $point layer_name x y
    set layer [$tech findLayer $layer_name]
    set half [expr {[ord::microns_to_dbu 1.6] / 2}]
    set x [ord::microns_to_dbu $x]
    set y [ord::microns_to_dbu $y]
    odb::dbBox_create $pin $layer [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]
  }
  $pin setPlacementStatus FIRM

  set report [file join $::env(OUT_DIR) $net_name.voltage.csv]
  file delete $report
  if {[catch {analyze_power_grid -net $net_name -voltage_file $report} message]} {
    puts "FAIL ir-top $net_name: the solver stopped: $message"
    exit 1
  }

  # worst drop of each slice and of the top's own cells; every load point
  # must have been solved
  set worst [dict create]
  set solved 0
  set file [open $report]
  gets $file
  while {[gets $file line] >= 0} {
    set fields [split $line ,]
    if {[llength $fields] != 6} {
      puts "FAIL ir-top $net_name: unparsed line in $report: $line"
      exit 1
    }
    lassign $fields name - - x y voltage
    if {[regexp {^u_slice\d$} $name]} continue
    set drop [expr {$net_name eq "VDD" ? $supply - $voltage : $voltage}]
    if {[regexp "^ir_load_(u_slice\\d)_${net_name}_" $name -> item]} {
      incr solved
    } else {
      set item "top cells"
    }
    if {![dict exists $worst $item] || $drop > [lindex [dict get $worst $item] 0]} {
      dict set worst $item [list $drop $x $y]
    }
  }
  close $file
  if {$solved != [dict get $load_count $net_name]} {
    puts "FAIL ir-top $net_name: $solved of [dict get $load_count $net_name] slice points solved"
    exit 1
  }
  foreach item [lsort [dict keys $worst]] {
    lassign [dict get $worst $item] drop x y
    set percent [expr {100.0 * $drop / $supply}]
    set text [format "%s %s: %.2f%% (%.1f mV) at (%s, %s)" $net_name $item $percent [expr {$drop * 1000}] $x $y]
    if {$percent <= $::env(LIMIT_PCT)} {
      puts [format "ok ir-top %s, at most %.1f%%" $text $::env(LIMIT_PCT)]
    } else {
      puts [format "FAIL ir-top %s, over %.1f%%" $text $::env(LIMIT_PCT)]
      set failed 1
    }
  }
}
exit $failed
