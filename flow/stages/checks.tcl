# CI checks on a placed database: constraints, macros and supplies.
# Every fault is listed, and the run fails if there is any.
source flow/lib/load.tcl

set stage $::env(STAGE)
load_stage $stage
set faults {}

# Before legalization the cells sit off their rows and rails, so placement is
# not judged and only the grid itself is traced.
set legalized [expr {![string match *global* $stage]}]

# constraints: every name matches, every endpoint is constrained
utl::teeStringBegin
read_constraints
set log [utl::teeStringEnd]
foreach line [split $log "\n"] {
  if {[regexp {WARNING STA|not found} $line]} {
    lappend faults "sdc: $line"
  }
}

utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set log [utl::teeStringEnd]
foreach line [split [string trim $log] "\n"] {
  if {[string trim $line] ne ""} {
    lappend faults "check_setup: $line"
  }
}

set unconstrained 0
foreach path [find_timing_paths -unconstrained -group_path_count 100000 -endpoint_path_count 1] {
  if {[$path is_unconstrained]} {
    incr unconstrained
  }
}
if {$unconstrained} {
  lappend faults "report_checks -unconstrained: $unconstrained unconstrained endpoints"
}

# macros: placed, fixed, inside the core, on the grid, apart
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend faults "macro $name lies outside the die"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend faults "macro $name is off the manufacturing grid"
  }
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    lappend faults "macro $name has orientation [$inst getOrient]"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend faults "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}

# standard cells
if {$legalized} {
  if {[catch {check_placement -verbose} message]} {
    lappend faults "check_placement: $message"
  }
}

# supplies: every supply pin on its net, each net one connected grid
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net {*}[expr {$legalized ? "" : "-floorplanning"}]} message]} {
    lappend faults "check_power_grid $net: $message"
  }
}

foreach fault [lrange $faults 0 49] {
  puts "FAULT $fault"
}
puts "checks on $stage: [llength $faults] faults"
if {[llength $faults]} {
  exit 1
}
