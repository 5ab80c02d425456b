# rop_slice, scan shift

set_units -time ps -capacitance fF

# clk at the tester's shift rate
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# shift
# Shift mode holds scan_en high, so every flop takes SI and the SRAM enables
# are held off.
set_case_analysis 1 [get_ports scan_en]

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

# Shift budgets are 40% of the period on every pin.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 4000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 4000 $outputs
set_output_delay {*}$outside -min 0 $outputs
