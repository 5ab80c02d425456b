# rop_top settings by stage

set design rop_top
set rtl_parameters {}

# synthesis
set vt_list {LVT RVT SLVT}
set clock_period_ps 889
set clock_gate_cell ICGx1_ASAP7_75t_R
set clock_gate_min_registers 8
# The write-back output registers load on ~wb_valid | wbN_ready, an input port
# with 445 ps of input delay: behind a clock gate, whose clock pin comes early
# by its own branch, that enable missed setup (run T15: "fail setup/func/SS:
# -0.077525 ns, wb0_ready to _52277_/ENA"). Their enable stays a mux.
set clock_gate_skip_modules {rop_skid}
set blackboxes {rop_slice}
# Equal registers kept apart: the reset pipe's copies, and the distributor
# queues' read-pointer copies (run T18 at global route: -120.0 ps from
# u_distributor.g_stream[2].u_queue.read_pointer to slice_data[874], 300 ps
# of it the pointer's fanout to 160 bit selects).
set keep_register_modules {rop_reset_pipe rop_head_fifo}

# The slice's SRAM is read as a cell so that its RTL elaborates, though the
# slice itself stays a black box.
set macros {fakeregfile_128x64}

# slice abstract from the slice's own build
set slice_build [file join [file dirname $build] rop_slice abstract]
set macro_views [list rop_slice [dict create \
  lef $slice_build/rop_slice.lef \
  gds [file join [file dirname $slice_build] final.gds] \
  lib [dict create SS $slice_build/rop_slice_SS.lib TT $slice_build/rop_slice_TT.lib FF $slice_build/rop_slice_FF.lib]]]

# constraints
set sdc_func [expr {[info exists ::env(SDC_FUNC)] ? $::env(SDC_FUNC) : "constraints/rop_top.func.sdc"}]
set sdc_shift constraints/rop_top.shift.sdc
set clock_port clk
set scan_enable_port scan_en

# scan: fifteen chains on clk through the slices' own chains and the top's
# flops, and one chain of the reg_clk flops, along vertical bands of 20 um,
# each beginning and ending on a register near the scan ports
proc scan_plan {} {
  set lengths [chain_lengths [file join [file dirname $::build] rop_slice reports scan_chains.tsv]]
  return [dict create chains {clk 15 reg_clk 1} band 20.0 slice_chains $lengths port_ends 1]
}

# floorplan
# two slice rows and the spine, and west strip, four slice columns with
# three channels and the east strip across
set die_width 640.0
set die_height 236.04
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
# The top runs on 14 threads: its detailed route took about 2 h 20 min on 8
# (T23). Results repeat only at the same count.
set threads 14

# routing: between global and detailed route the top gets electrical and
# setup repair. A full repair there ran over 25 minutes on the 4,500 hold
# misses the clock tree leaves (run T11) without reaching a result, so hold
# is repaired at the clock-tree stages only. Without
# any repair there, run T15 missed the slew and capacitance limits at 39 and
# 6 pins ("fail slew/func/SS: 39 pins over; worst scan_chain14_out_buffer/A
# 2.031 ns"). With electrical repair alone, T22 went from +2.0 ps after the
# tree to -78.7 ps at global route (TNS -5.3 ns), on paths whose capture
# clock comes 131 ps before the launch clock. Hold repair there (route_repair
# hold) sees what the clock tree stages' estimate misses (T23's gated
# branches into the merge buffers came 47 ps later routed than estimated),
# but on T25's database it ran 40 minutes at 4,189 endpoints without
# finishing its first pass, so the top stops at setup repair.
# From T27 the route stage repairs hold on estimated wires with margins from
# its own global route (route_repair hold_margins, flow/lib/route_probe.tcl):
# T26's probe at the clock tree stage left -55.6 ps at SS and -49.1 ps at FF
# at the route stage's global route, on endpoints that the probe had seen
# within the margin.
set route_repair hold_margins
# Global route's capacity per layer for the detailed route. With 0.25 on
# every layer (T14) the top's global route put 33% of M2 to use, M6 18% and
# M7 almost nothing, and the detailed router's first pass left 27,262
# violations, over half of them on M2, in the spine beside the slices' pin
# rows. These settings move a quarter of the M2 demand to M4 to M6 with no
# overflow on T14's database.
set route_layer_adjustments {M2 0.5 M3 0.35 M4 0.35 M5 0.15 M6 0.15 M7 0.15}

# The scan stage's nets get an electrical repair before timing repair: in run
# T15 the scan outputs' buffers stood at the ports, far from their chains'
# last flops, with slews up to 2.03 ns.
set repair_design_after_scan 1

# The settings of the stages after detailed routing are in
# flow/rop_top/closure.tcl, which only those stages hash.

# The clock tree stage routes the tree globally once before its hold repair
# (flow/lib/route_probe.tcl): endpoints under the hold margin on the global
# route's wires get the difference between estimated and routed slack, up to
# route_probe_cap_ps, as extra hold uncertainty on their clock pins, and
# register clock pins over 60 ps of slew there get leaf buffers. On T23,
# judged on estimated wires alone, 26 clock pins (lone spare flops, ends of
# long leaf nets) had up to 80.1 ps at TT after routing against 60 ps, and
# 1,759 endpoints missed hold at FF; the global route read 1.2 to 1.5 times
# the extracted slew at TT on those pins, and hold 6 ps under sign-off.
set route_probe_hold 1
# T26's route stage found estimated and routed hold slack up to 80 ps and
# more apart (u_merge.g_slice[2].u_buffer.entry[142]: +68.3 ps estimated, at
# most -11.7 ps routed).
set route_probe_cap_ps 150
set clock_sink_slew_ps 60
set clock_sink_reach 10.0

# clock tree and repair; hold keeps 10 ps over the constraints for the
# difference between this level alone and flat timing
set hold_margin 10
