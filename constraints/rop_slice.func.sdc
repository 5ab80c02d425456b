# rop_slice, functional mode

set_units -time ps -capacitance fF

# clk
create_clock -name clk -period 889 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# scan off
# Functional mode holds scan_en low, so every scan flop takes its D input and
# the SRAM enables follow the logic.
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM has a typical view only, so its own delays carry 10% each way in
# place of the 5%, and its setup and hold times 10% more.
set sram [get_lib_cells */fakeregfile_128x64]
set_timing_derate -early -cell_delay 0.90 $sram
set_timing_derate -late -cell_delay 1.10 $sram
set_timing_derate -early -cell_check 1.10 $sram
set_timing_derate -late -cell_check 1.10 $sram

# port drivers and loads
# write_timing_model would add the clock port's driver to every arc of the
# slice's Liberty view, so the flow sets timing_view while it writes the view.
if {![info exists ::timing_view] || !$::timing_view} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

# A slice output drives some 50 um of spine wire before the top's first
# buffer.
set_load 10 [all_outputs]

set inputs [get_ports {rst_n quad_valid quad_data[*] pix_credit scan_in[*]}]
set outputs [get_ports {quad_credit pix_valid pix_header pix_group[*] pix_data[*] scan_out[*]}]

# Port budgets against the mean clock arrival. Every slice port is registered
# just inside the pin edge, so the slice needs about 100 ps of the 862 ps left
# after uncertainty: an input buffer and some 40 um of wire (35 ps), setup
# (20 ps) and hold buffers seen at SS (40 ps), or clock-to-output and an output
# buffer on the way out. The top needs about 250 ps: its launching register
# (35 ps) or capture setup (20 ps), up to 260 um of repeated spine wire
# (150 ps at 35 ps a 65 um segment) and up to 45 ps of skew between its
# registers and the slice's mean arrival. We give the top 550 ps, twice its
# need, because its wires run through the 12 um channels, and the slice keeps
# 889 - 27 - 550 = 312 ps. The minimum of 0 asks the slice to close hold as if
# the top's register sat at its pin.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 550 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 550 $outputs
set_output_delay {*}$outside -min 0 $outputs
