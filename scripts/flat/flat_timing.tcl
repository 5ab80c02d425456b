# Flat timing of the block across the hierarchy, in OpenSTA:
#   MODE=func|shift CORNER=SS|FF sta -no_init -exit scripts/flat/flat_timing.tcl
# Both levels' final netlists are linked into one design, the top's SPEF of
# the corner from its sign-off run is read for the top and the slice's for
# each of the eight copies by its instance path, and the top's constraints of
# the mode are applied; so both sign-off runs come first. Exits
# non-zero on a negative setup or hold slack or when anything is missing.

set mode $::env(MODE)
set corner $::env(CORNER)
set kit_lib_dir $::env(KIT_LIB_DIR)
set kit_dir $::env(FLOW_HOME)/platforms/asap7
set out build/flat
file mkdir $out

proc need {path} {
  if {![file exists $path]} {
    puts "FAIL missing $path"
    exit 2
  }
  return $path
}

# cells at the corner, the SRAM's typical view at every corner
foreach vt {L R SL} {
  set flavour [dict get {L LVT R RVT SL SLVT} $vt]
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
    read_liberty [need $kit_lib_dir/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_${date}.lib]
  }
}
read_liberty [need $kit_dir/lib/NLDM/fakeregfile_128x64.lib]

read_verilog [need build/rop_slice/final.v]
read_verilog [need build/rop_top/final.v]
link_design rop_top

# Sign-off's own extraction at the corner, from each level's sign-off run
read_spef [need build/signoff/rop_top/parasitics/$corner.spef]
foreach slice [get_cells u_slice*] {
  read_spef -path [get_full_name $slice] [need build/signoff/rop_slice/parasitics/$corner.spef]
}

# The top's constraints of the mode, on the built tree; the SRAM derate of
# the slice's constraints is added, since the top's see the slice as one cell.
set ::clock_tree_built 1
read_sdc [need constraints/rop_top.$mode.sdc]
set sram [get_lib_cells */fakeregfile_128x64]
set_timing_derate -early -cell_delay 0.90 $sram
set_timing_derate -late -cell_delay 1.10 $sram
set_timing_derate -early -cell_check 1.10 $sram
set_timing_derate -late -cell_check 1.10 $sram
set_propagated_clock [all_clocks]

set report $out/${mode}_${corner}.rpt
report_checks -path_delay max -group_path_count 5 -digits 1 > $report
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report
set setup [expr {[sta::worst_slack_cmd max]}]
set hold [expr {[sta::worst_slack_cmd min]}]
set tns [expr {[sta::total_negative_slack_cmd max]}]
set line [format "flat %s %s: setup %.1f ps, TNS %.1f ps, hold %.1f ps" $mode $corner \
  [sta::time_sta_ui $setup] [sta::time_sta_ui $tns] [sta::time_sta_ui $hold]]
puts $line
set stream [open $out/${mode}_${corner}.summary w]
puts $stream $line
close $stream
if {$setup < 0 || $hold < 0} {
  puts "FAIL $line"
  exit 1
}
puts "ok $line"
