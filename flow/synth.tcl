# Synthesis for one level, read by yosys -c
yosys -import

set level $::env(LEVEL)
set build $::env(BUILD_DIR)
set rtl_dir [expr {[info exists ::env(RTL_DIR)] ? $::env(RTL_DIR) : "rtl"}]
source flow/lib/kit.tcl
source flow/$level/setup.tcl
set first_vt [lindex $vt_list 0]
set tag [expr {[info exists ::env(SYNTH_TAG)] ? $::env(SYNTH_TAG) : "1_synth"}]

# cell views
set libs {}
foreach vt $vt_list {
  lappend libs {*}[kit_libs SS $vt]
}
foreach macro $macros {
  lappend libs [kit_macro_lib $macro]
}
foreach lib $libs {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}
set lib_args {}
foreach lib $libs {
  lappend lib_args -liberty $lib
}
set dont_use_args {}
foreach cell $kit_dont_use {
  lappend dont_use_args -dont_use $cell
}

# elaboration
set files [exec python3 scripts/flow/rtl_files.py $design $rtl_dir]
set slang_args [list --keep-hierarchy --ignore-assertions --top $design]
foreach parameter $rtl_parameters {
  lappend slang_args -G $parameter
}
foreach module $blackboxes {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$files
setattr -unset init
hierarchy -check -top $design

# Registers of these modules compute equal functions on purpose (one copy per
# destination), so they are kept from being merged.
if {[llength $keep_register_modules]} {
  yosys proc
  foreach module $keep_register_modules {
    setattr -set keep 1 ${module}*/t:\$*dff*
  }
}

# generic synthesis, hierarchy kept for the unit counts
synth -top $design -noabc
chformal -remove
delete t:\$print
renames -wire
opt -purge

# Clock gates ahead of flop mapping. The flops of the modules listed in
# clock_gate_skip_modules keep their enable as a mux in front of D, for an
# enable that comes too late for a gate's clock pin.
set clock_gate_selection {}
if {[info exists clock_gate_skip_modules] && [llength $clock_gate_skip_modules]} {
  set clock_gate_selection [list *]
  foreach module $clock_gate_skip_modules {
    lappend clock_gate_selection ${module}* %d
  }
}
clockgate -pos $clock_gate_cell ENA:CLK:GCLK -tie_lo SE -min_net_size $clock_gate_min_registers \
  {*}$clock_gate_selection

# flops in the first Vt, then logic over every Vt for delay
dfflibmap -liberty [kit_seq_lib SS $first_vt] {*}$dont_use_args
opt
set constraints $build/abc.constr
set stream [open $constraints w]
puts $stream "set_driving_cell [kit_cell BUFx2 $first_vt]"
puts $stream "set_load 3.898"
close $stream
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$lib_args {*}$dont_use_args \
  -constr $constraints -D $clock_period_ps
setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell [kit_cell TIEHIx1 $first_vt] H -locell [kit_cell TIELOx1 $first_vt] L
insbuf -buf [kit_cell BUFx2 $first_vt] A Y

# unit counts before flattening
tee -q -o $build/reports/${tag}_stat.json stat -json {*}$lib_args
tee -o $build/reports/${tag}_stat.txt stat {*}$lib_args

flatten
opt_clean -purge

# Black boxes are instantiated plain, as their abstracts have no parameters.
foreach module $blackboxes {
  set dump [tee -q -s result.string dump t:$module]
  foreach {match name} [regexp -all -inline {parameter \\(\S+)} $dump] {
    setparam -unset $name t:$module
  }
}

# Clock gate test enables go to the scan enable port, so that shift mode
# clocks every register behind a gate.
yosys cd $design
foreach cell [split [string trim [tee -q -s result.string select -list t:$clock_gate_cell]] "\n"] {
  if {$cell eq ""} continue
  connect -port [lindex [split $cell /] end] SE $scan_enable_port
}
yosys cd
opt_clean -purge

check -assert -mapped
tee -o $build/reports/${tag}_check.txt check
write_verilog -noattr -noexpr -nohex -nodec $build/$tag.v
