# Static IR drop of the top's grid with the slices' supply pins taken as
# ideal conductors (make check-ir-top). The slice's own run measures the drop
# from its M6 pins inward; this measures the top's share from the bumps to
# those pins. Sign-off's run draws each slice pin's current at the middle of
# the pin, through the one via array there, which the slice's cells never do.
#   TOP_DB      routed top database
#   POWER_TSV   per-instance power of the top's sign-off run
#   SLICE_MW    one slice's power from its own sign-off run
#   SOURCES     sign-off configuration holding the bump points
#   LIMIT_PCT   the top's share of the drop limit
#   OUT_DIR     folder for each net's node voltages
# M6 and V6 are set to 0.1 milliohm, so the top's own M6 straps and V6 vias
# in the spine count as ideal too.
foreach name {TOP_DB POWER_TSV SLICE_MW SOURCES LIMIT_PCT OUT_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL ir-top: $name is not set"
    exit 1
  }
}
foreach name {TOP_DB POWER_TSV SOURCES} {
  if {![file exists $::env($name)]} {
    puts "FAIL ir-top: $::env($name) is missing"
    exit 1
  }
}
file mkdir $::env(OUT_DIR)
read_db $::env(TOP_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# sheet and cut resistances
set m7_ohms [[$tech findLayer M7] getResistance]
foreach layer [$tech getLayers] {
  if {[$layer getType] ni {ROUTING CUT}} continue
  set name [$layer getName]
  if {$name in {M6 V6}} {
    $layer setResistance 0.0001
  } elseif {$name in {M8 M9} && [$layer getResistance] == 0} {
    $layer setResistance $m7_ohms
  }
}

# instance power
set supply 0.7
foreach net [$block getNets] {
  if {[$net getSigType] eq "POWER"} {
    set_pdnsim_net_voltage -net [$net getName] -voltage $supply
  } elseif {[$net getSigType] eq "GROUND"} {
    set_pdnsim_net_voltage -net [$net getName] -voltage 0
  }
}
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
set slices 0
set total 0.0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[[$inst getMaster] getName] eq "rop_slice"} {
    set watts [expr {$::env(SLICE_MW) / 1000.0}]
    incr slices
  } elseif {[dict exists $powers $name]} {
    set watts [dict get $powers $name]
  } else {
    continue
  }
  psm::set_inst_power $inst [sta::cmd_scene] $watts
  set total [expr {$total + $watts}]
}
if {$slices != 8} {
  puts "FAIL ir-top: $slices slices in the database"
  exit 1
}
puts [format "power %.1f mW, of which slices %.1f mW" [expr {$total * 1000}] [expr {$slices * $::env(SLICE_MW)}]]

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
  analyze_power_grid -net $net_name -voltage_file $report
  set worst 0.0
  set file [open $report]
  gets $file
  while {[gets $file line] >= 0} {
    set voltage [lindex [split $line ,] end]
    set drop [expr {$net_name eq "VDD" ? $supply - $voltage : $voltage}]
    if {$drop > $worst} {
      set worst $drop
    }
  }
  close $file
  set percent [expr {100.0 * $worst / $supply}]
  if {$percent <= $::env(LIMIT_PCT)} {
    puts [format "ok ir-top %s: %.2f%% (%.1f mV) at most %.1f%%" $net_name $percent [expr {$worst * 1000}] $::env(LIMIT_PCT)]
  } else {
    puts [format "FAIL ir-top %s: %.2f%% (%.1f mV) over %.1f%%" $net_name $percent [expr {$worst * 1000}] $::env(LIMIT_PCT)]
    set failed 1
  }
}
exit $failed
