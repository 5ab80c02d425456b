# rop_slice settings by stage

set design rop_slice
set lanes [expr {[info exists ::env(LANES)] ? $::env(LANES) : 4}]
set rtl_parameters [list LANES=$lanes]

# synthesis
set vt_list {LVT RVT SLVT}
set clock_period_ps 889
set clock_gate_cell ICGx1_ASAP7_75t_R
set clock_gate_min_registers 8
set macros {fakeregfile_128x64}
set blackboxes {}

# macro views; the SRAM has a typical view only, used at every corner
set sram_lib [kit_macro_lib fakeregfile_128x64]
set macro_views [list fakeregfile_128x64 [dict create \
  lef [kit_macro_lef fakeregfile_128x64] \
  lib [dict create SS $sram_lib TT $sram_lib FF $sram_lib]]]

# constraints
set sdc_func [expr {[info exists ::env(SDC_FUNC)] ? $::env(SDC_FUNC) : "constraints/rop_slice.func.sdc"}]
set clock_port clk
set scan_enable_port scan_en

# floorplan
set die_width 124.0
set die_height 83.0
set lane_channel 10.0
set min_layer M2
set max_layer M6
set pin_layer M5
set supply_pin_layer M6

# pictures: layers drawn
set image_layers {OUTLINE M4 M5 M6}

# placement, with repeaters on wires over 100 um
set place_density 0.60
set max_wire_length 100
set threads 8
