# Simulation models of the kit's cells from their Liberty, typical corner

yosys -import
source flow/lib/kit.tcl

foreach vt {LVT RVT SLVT} {
  foreach lib [kit_libs TT $vt] {
    read_liberty -ignore_miss_func $lib
  }
}

write_verilog -noattr $::env(MODELS)
