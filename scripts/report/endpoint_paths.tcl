# Worst paths of one level by capture clock and endpoint kind, for one mode and
# corner. scripts/report/endpoint_paths.py sets the environment and reads RESULTS.

set mode $::env(MODE)
set corner $::env(CORNER)
set results $::env(RESULTS)
set out [file dirname $results]
file mkdir $out
file delete $results

proc need {path} {
  if {![file exists $path]} {
    puts "FAIL missing $path"
    exit 2
  }
  return $path
}

sta::set_thread_count 1

# The clock gates' CLK to GCLK arcs carry the condition "ENA or SE", and
# OpenSTA then passes no rising edge through a gate whose SE is held, so in
# shift every gated register would go untimed. The arcs are read without the
# condition, as sign-off reads them, from a copy of each flop library. The
# copy also names the clock gate cells, for the endpoint kinds.
set liberty_copies $out/liberty_${mode}_$corner
file mkdir $liberty_copies
set clock_gate_cells {}
proc without_gate_condition {path} {
  global liberty_copies clock_gate_cells
  set stream [open $path]
  set text [read $stream]
  close $stream
  set count [regsub -all -line {(timing_type : combinational\w*;\n)\s*when : "\(ENA\) \+ \(!ENA \* SE\)";\n} \
    $text {\1} text]
  if {$count == 0} {
    puts "FAIL no clock gate condition found in $path"
    exit 2
  }
  set cell ""
  foreach token [regexp -all -inline {cell \(\w+\)|clock_gating_integrated_cell} $text] {
    if {[regexp {cell \((\w+)\)} $token -> name]} {
      set cell $name
    } elseif {$cell ne ""} {
      lappend clock_gate_cells $cell
    }
  }
  set copy $liberty_copies/[file tail $path]
  set stream [open $copy w]
  puts -nonewline $stream $text
  close $stream
  return $copy
}

# cells at the corner
set kit_lib_dir $::env(KIT_LIB_DIR)
foreach vt {L R SL} {
  set flavour [dict get {L LVT R RVT SL SLVT} $vt]
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
    set library [need $kit_lib_dir/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_${date}.lib]
    if {$group eq "SEQ"} {
      set library [without_gate_condition $library]
    }
    read_liberty $library
  }
}
if {![llength $clock_gate_cells]} {
  puts "FAIL no clock gate cell in the flop libraries"
  exit 2
}

# macros by the configuration's view for the corner
foreach library $::env(MACRO_LIBERTY) {
  read_liberty [need $library]
}

read_verilog [need $::env(NETLIST)]
link_design $::env(DESIGN)
read_spef [need $::env(SPEF)]

# The mode's constraints, with the variables that sign-off sets, on the built
# tree
set ::SIGNOFF_MODE $mode
set ::SIGNOFF_CORNER $corner
set ::SIGNOFF_ROLE $::env(ROLE)
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_CORNER) $corner
set ::env(SIGNOFF_ROLE) $::env(ROLE)
foreach {name value} $::env(MODE_VARS) {
  set ::$name $value
  set ::env($name) $value
}
set ::clock_tree_built 1

# Port budgets count from the mean clock arrival at the registers. Sign-off's
# OpenROAD session leaves the macros' clock pins out of that mean, but sta
# infers a register from every macro with a clock-to-output arc, so while the
# constraints are read the helper's register query drops the macros' pins.
set macro_cells $::env(MACRO_CELLS)
rename ::sta::all_registers ::sta::all_registers_of_design
proc ::sta::all_registers {args} {
  set found [::sta::all_registers_of_design {*}$args]
  if {[uplevel 1 {namespace current}] ne "::clock_arrival"} {
    return $found
  }
  lmap pin $found {
    if {[[[$pin instance] cell] name] in $::macro_cells} continue
    set pin
  }
}
foreach sdc $::env(SDC_FILES) {
  read_sdc [need $sdc]
}
rename ::sta::all_registers {}
rename ::sta::all_registers_of_design ::sta::all_registers

# clocks and checks as sign-off times them
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# Once the constraints have asked for an arrival, each net keeps the reduced
# model it had then, and a later set_load does not reach it. The parasitics
# are read again to drop those models.
read_spef $::env(SPEF)

# Every net with a load must be annotated, or the netlist and the extraction
# do not match. Spare cells and clock tree dummy loads drive no load.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {[llength [regexp -all -inline {Found \d+ (?:partially )?unannotated drivers} $annotation]] != 2} {
  puts "FAIL cannot read the parasitic annotation report"
  exit 2
}
set unannotated 0
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} continue
  set driver [concat [get_pins -quiet $name] [get_ports -quiet $name]]
  if {[llength $driver] != 1} {
    puts "FAIL no single pin $name of the parasitic annotation report"
    exit 2
  }
  set net [get_nets -quiet -of_objects $driver]
  if {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
    puts "unannotated $name"
    incr unannotated
  }
}
if {$unannotated} {
  puts "FAIL $::env(SPEF) leaves $unannotated loaded nets of $::env(NETLIST) unannotated"
  exit 2
}

# endpoint kinds
proc in_macro {pin} {
  expr {[[[$pin instance] cell] name] in $::macro_cells}
}
set flop_data_pins {}
set flop_names {}
foreach pin [all_registers -edge_triggered -data_pins] {
  if {[in_macro $pin]} continue
  lappend flop_data_pins $pin
  dict set flop_names [get_full_name $pin] 1
}
set flop_clock_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[in_macro $pin]} continue
  lappend flop_clock_pins $pin
}
set latch_names {}
foreach pin [all_registers -level_sensitive -data_pins] {
  dict set latch_names [get_full_name $pin] 1
}
if {![llength $flop_data_pins] || ![llength [all_outputs]]} {
  puts "FAIL no flip-flop or no output port in $::env(DESIGN)"
  exit 2
}

proc endpoint_kind {pin} {
  if {[$pin is_top_level_port]} {
    return output
  }
  set name [get_full_name $pin]
  if {[dict exists $::flop_names $name]} {
    return flop
  }
  if {[dict exists $::latch_names $name]} {
    return latch
  }
  if {[in_macro $pin]} {
    return macro
  }
  if {[[[$pin instance] cell] name] in $::clock_gate_cells} {
    return gate
  }
  return other
}

# Each path is written in full to the detail report, and its group is read
# from the report's own "Path Group" line.
set detail [open $out/${mode}_${corner}.rpt w]
sta::set_report_path_format full_clock_expanded
sta::set_report_path_digits 1
proc path_group {end} {
  sta::redirect_string_begin
  sta::report_path_ends [list $end]
  set text [sta::redirect_string_end]
  puts $::detail $text
  if {![regexp -line {^Path Group: (.*)$} $text -> group]} {
    puts "FAIL no path group in the report of [get_full_name [$end pin]]"
    exit 2
  }
  return $group
}

proc ps {seconds} {
  format %.2f [expr {$seconds * 1e12}]
}

proc path_line {label check group kind end} {
  join [list $label $check $group $kind [ps [$end slack]] \
    [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]] "\t"
}

set lines [list [join [list design $::env(DESIGN) $mode $corner] "\t"]]
set clocks [lmap clock [all_clocks] {get_name $clock}]

# overall worst, for the comparison with sign-off's reports
foreach {check delay} {setup max hold min} {
  lappend lines [join [list worst $check [ps [sta::worst_slack_cmd $delay]]] "\t"]
}

# worst path of every path group, whatever it ends at
foreach {check delay} {setup max hold min} {
  foreach end [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
    set group [path_group $end]
    lappend lines [path_line group $check $group [endpoint_kind [$end pin]] $end]
  }
}

# worst path at flip-flops and at outputs, by capture clock
foreach {check delay} {setup max hold min} {
  foreach {kind pins} [list flop $flop_data_pins output [all_outputs]] {
    set found {}
    foreach end [find_timing_paths -path_delay $delay -to $pins -group_path_count 1 -endpoint_path_count 1] {
      set group [path_group $end]
      if {$group ni $clocks} continue
      lappend lines [path_line path $check $group $kind $end]
      lappend found $group
    }
    foreach clock $clocks {
      if {$clock ni $found} {
        lappend lines [join [list none $check $clock $kind] "\t"]
      }
    }
  }
}

# Flop to flop setup at the slow corner, one path per endpoint: every path
# under the limit, or else the worst one of each clock.
if {$::env(ROLE) eq "slow"} {
  set limit [sta::time_sta_ui [expr {$::env(FLOP_LIMIT_PS) * 1e-12}]]
  foreach clock $clocks {
    set worst [find_timing_paths -path_delay max -from $flop_clock_pins -to $flop_data_pins \
      -path_group $clock -group_path_count 1 -endpoint_path_count 1]
    if {![llength $worst]} {
      lappend lines [join [list none setup $clock flop_to_flop] "\t"]
      continue
    }
    set ends $worst
    if {[[lindex $worst 0] slack] < $::env(FLOP_LIMIT_PS) * 1e-12} {
      set ends [find_timing_paths -path_delay max -from $flop_clock_pins -to $flop_data_pins \
        -path_group $clock -group_path_count 100000 -endpoint_path_count 1 -slack_max $limit -sort_by_slack]
    }
    foreach end $ends {
      path_group $end
      lappend lines [path_line flop_to_flop setup $clock flop $end]
    }
  }
}

close $detail
lappend lines end
set stream [open $results w]
puts $stream [join $lines "\n"]
close $stream
puts "ok $mode $corner: [llength $lines] lines in $results"
