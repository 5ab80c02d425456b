# rop_top settings by stage

set design rop_top
set rtl_parameters {}

# synthesis
set vt_list {LVT RVT SLVT}
set clock_period_ps 889
set clock_gate_cell ICGx1_ASAP7_75t_R
set clock_gate_min_registers 8
set blackboxes {rop_slice}

# The slice's SRAM is read as a cell so that its RTL elaborates, though the
# slice itself stays a black box.
set macros {fakeregfile_128x64}

# slice abstract from the slice's own build
set slice_build [file join [file dirname $build] rop_slice abstract]
set macro_views [list rop_slice [dict create \
  lef $slice_build/rop_slice.lef \
  lib [dict create SS $slice_build/rop_slice_SS.lib TT $slice_build/rop_slice_TT.lib FF $slice_build/rop_slice_FF.lib]]]

# constraints
set sdc_func [expr {[info exists ::env(SDC_FUNC)] ? $::env(SDC_FUNC) : "constraints/rop_top.func.sdc"}]
set clock_port clk
set scan_enable_port scan_en

# floorplan
set die_width 615.0
set die_height 226.0
set west_strip 25.0
set slice_channel 12.0
set spine_height 60.0
set keepout_size 40.0
set min_layer M2
set max_layer M7
set supply_pin_layer M9

# pictures: layers drawn
set image_layers {OUTLINE M4 M5}

# placement, with repeaters on wires over 100 um
set place_density 0.60
set max_wire_length 100
set threads 8
