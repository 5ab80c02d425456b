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
set keep_register_modules {}

# macro views; the SRAM has a typical view only, used at every corner
set sram_lib [kit_macro_lib fakeregfile_128x64]
set macro_views [list fakeregfile_128x64 [dict create \
  lef [kit_macro_lef fakeregfile_128x64] \
  lib [dict create SS $sram_lib TT $sram_lib FF $sram_lib]]]

# constraints
set sdc_func [expr {[info exists ::env(SDC_FUNC)] ? $::env(SDC_FUNC) : "constraints/rop_slice.func.sdc"}]
set sdc_shift constraints/rop_slice.shift.sdc
set clock_port clk
set scan_enable_port scan_en

# scan: eight chains on clk, stitched along vertical bands of 8 um
proc scan_plan {} {
  return [dict create chains {clk 8} band 8.0]
}

# floorplan
# The outline is fixed at RTL freeze for 52% utilization (standard cells,
# taps and SRAMs over the core) of the area measured at global route of the
# trial netlist, with the spare cells added: 2445 sites by 326 rows, 3:2.
set die_width 132.03
set die_height 88.02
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

# clock tree and repair; hold keeps 10 ps over the constraints for the
# difference between this level alone and flat timing
set hold_margin 10
