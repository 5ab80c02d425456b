# Flat timing of the block across the hierarchy, in OpenSTA:
#   MODE=func|shift CORNER=SS|FF [TOP=rop_top_a1 SLICE=rop_slice_a1] \
#     sta -no_init -exit scripts/flat/flat_timing.tcl
# Both levels' final netlists are linked into one design, the top's SPEF of
# the corner from its sign-off run is read for the top and the slice's for
# each of the eight copies by its instance path, and the top's constraints of
# the mode are applied as sign-off applies them; so both sign-off runs come
# first. TOP and SLICE name the configurations (A0's by default), whose
# build folders and sign-off runs are read. Exits non-zero on a negative
# setup or hold slack or when anything is missing.

set mode $::env(MODE)
set corner $::env(CORNER)
set kit_lib_dir $::env(KIT_LIB_DIR)
set kit_dir $::env(FLOW_HOME)/platforms/asap7
set top [expr {[info exists ::env(TOP)] ? $::env(TOP) : "rop_top"}]
set slice [expr {[info exists ::env(SLICE)] ? $::env(SLICE) : "rop_slice"}]
set out [expr {$top eq "rop_top" ? "build/flat" : "build/flat/$top"}]
file mkdir $out

proc need {path} {
  if {![file exists $path]} {
    puts "FAIL missing $path"
    exit 2
  }
  return $path
}

# the mode's constraints as sign-off's configuration lists them
set configuration [need signoff/$top.toml]
if {[catch {exec python3 -c {
import sys, tomllib
modes = tomllib.load(open(sys.argv[1], "rb"))["mode"]
print(" ".join(next(mode["sdc"] for mode in modes if mode["name"] == sys.argv[2])))
} $configuration $mode} sdc_files]} {
  puts "FAIL no mode $mode in $configuration: $sdc_files"
  exit 2
}

# The clock gates' CLK to GCLK arcs carry the condition "ENA or SE", and
# OpenSTA then passes no rising edge through a gate whose SE is held, so in
# shift every gated register would go untimed. The arcs are read without the
# condition, as sign-off reads them, from a copy of each flop library.
file mkdir $out/liberty
proc without_gate_condition {path} {
  global out
  set stream [open $path]
  set text [read $stream]
  close $stream
  set count [regsub -all -line {(timing_type : combinational\w*;\n)\s*when : "\(ENA\) \+ \(!ENA \* SE\)";\n} \
    $text {\1} text]
  if {$count == 0} {
    puts "FAIL no clock gate condition found in $path"
    exit 2
  }
  set copy $out/liberty/[file tail $path]
  set stream [open $copy w]
  puts -nonewline $stream $text
  close $stream
  return $copy
}

# cells at the corner, the SRAM's typical view at every corner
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
read_liberty [need $kit_dir/lib/NLDM/fakeregfile_128x64.lib]

read_verilog [need build/$slice/final.v]
read_verilog [need build/$top/final.v]
link_design rop_top

# Sign-off's own extraction at the corner, from each level's sign-off run
read_spef [need build/signoff/$top/parasitics/$corner.spef]
foreach copy [get_cells u_slice*] {
  read_spef -path [get_full_name $copy] [need build/signoff/$slice/parasitics/$corner.spef]
}

# The top's constraints of the mode, with the variables that sign-off sets,
# on the built tree
set ::SIGNOFF_MODE $mode
set ::SIGNOFF_CORNER $corner
set ::SIGNOFF_ROLE [dict get {SS slow TT typical FF fast} $corner]
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_CORNER) $corner
set ::env(SIGNOFF_ROLE) $::SIGNOFF_ROLE
set ::clock_tree_built 1

# Port budgets count from the mean clock arrival at the registers, measured
# by the sign-off helper that the constraints source. In the top's sign-off
# run each slice is one Liberty cell, which the helper leaves out, so the mean
# is the top's own registers'. Here the slices' registers are in the netlist
# too, and their later clock moved the reference some 40 ps at SS, so while
# the constraints are read the helper's register query gets the top's
# registers alone.
rename ::sta::all_registers ::sta::all_registers_of_design
proc ::sta::all_registers {args} {
  set found [::sta::all_registers_of_design {*}$args]
  if {[uplevel 1 {namespace current}] ne "::clock_arrival"} {
    return $found
  }
  set top [sta::top_instance]
  lmap pin $found {
    if {[[$pin instance] parent] ne $top} continue
    set pin
  }
}
foreach sdc $sdc_files {
  read_sdc [need $sdc]
}

# port references
set references {}
foreach key [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $key ,] clock pin
  set line [format "reference %s: %s, mean of the top's registers %.1f ps" $clock $pin [mean_clock_arrival $clock]]
  puts $line
  lappend references $line
}
rename ::sta::all_registers {}
rename ::sta::all_registers_of_design ::sta::all_registers

# The SRAM derate of the slice's constraints is added, since the top's see
# the slice as one cell.
set sram [get_lib_cells */fakeregfile_128x64]
set_timing_derate -early -cell_delay 0.90 $sram
set_timing_derate -late -cell_delay 1.10 $sram
set_timing_derate -early -cell_check 1.10 $sram
set_timing_derate -late -cell_check 1.10 $sram
set_propagated_clock [all_clocks]

set report $out/${mode}_${corner}.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 >> $report

# summary
set setup [expr {[sta::worst_slack_cmd max]}]
set hold [expr {[sta::worst_slack_cmd min]}]
set tns [expr {[sta::total_negative_slack_cmd max]}]
set line [format "flat %s %s %s: setup %.1f ps (%d endpoints), TNS %.1f ps, hold %.1f ps (%d endpoints)" \
  $top $mode $corner [sta::time_sta_ui $setup] [sta::endpoint_violation_count max] [sta::time_sta_ui $tns] \
  [sta::time_sta_ui $hold] [sta::endpoint_violation_count min]]
puts $line
set stream [open $out/${mode}_${corner}.summary w]
puts $stream $line
foreach reference $references {
  puts $stream $reference
}
close $stream
if {$setup < 0 || $hold < 0} {
  puts "FAIL $line"
  exit 1
}
puts "ok $line"
