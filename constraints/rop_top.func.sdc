# rop_top, functional mode

set_units -time ps -capacitance fF

# clk
create_clock -name clk -period 889 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# reg_clk, asynchronous to clk
create_clock -name reg_clk -period 5000 [get_ports reg_clk]
set_clock_uncertainty -setup 27 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

# scan off
# Functional mode holds scan_en low, so every scan flop takes its D input.
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

set quad_inputs [get_ports {quad*_valid quad*_data[*]}]
set quad_outputs [get_ports quad*_ready]
set wb_inputs [get_ports wb*_ready]
set wb_outputs [get_ports {wb*_valid wb*_data[*] wb*_addr[*] wb*_tag[*]}]
set reg_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*]}]

# The write-back pins drive a wire across the channel to the color back end.
set_load 10 $wb_outputs

source /opt/signoff/sdc.tcl

# quad streams, rasterizer adjacent
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 400 $quad_inputs
set_input_delay {*}$outside -min 0 $quad_inputs
set_output_delay {*}$outside -max 400 $quad_outputs
set_output_delay {*}$outside -min 0 $quad_outputs

# write-back streams
set_input_delay {*}$outside -max 445 $wb_inputs
set_input_delay {*}$outside -min 0 $wb_inputs
set_output_delay {*}$outside -max 445 $wb_outputs
set_output_delay {*}$outside -min 0 $wb_outputs

# scan pins
# The tester holds the scan pins static in this mode, but they keep the same
# 40% budget as in shift. Chains 0 to 14 run on clk through the slices; chain
# 15 holds the reg_clk flops alone, so its pins are timed on reg_clk below.
set scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
  scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
  scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$outside -max 356 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 356 $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs

# register port
set outside [at_mean_arrival reg_clk]
set_input_delay {*}$outside -max 2000 $reg_inputs
set_input_delay {*}$outside -min 0 $reg_inputs
set_output_delay {*}$outside -max 2000 $reg_outputs
set_output_delay {*}$outside -min 0 $reg_outputs
set_input_delay {*}$outside -max 2000 [get_ports {scan_in[15]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$outside -max 2000 [get_ports {scan_out[15]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[15]}]

# asynchronous resets
# rst_n and reg_rst_n are asynchronous and meet only the first stage of their
# own two-flop synchronizer. Their wire is bounded to one clk period, and no
# hold is checked.
set reset_inputs [get_ports {rst_n reg_rst_n}]
set_max_delay 889 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# crossings between clk and reg_clk
# Every crossing is bounded to one clk period, the shorter of the two, so held
# data has landed before the synchronized level that qualifies it can be seen
# on either side. No crossing is checked for hold.

# The request level goes into a two-flop synchronizer in clk, and the
# acknowledge and core-in-reset levels into their own in reg_clk.
set synchronizer_inputs [get_pins {*u_request_sync*stage1*/D *u_ack_sync*stage1*/D *u_core_run_sync*stage1*/D}]
set_max_delay 889 -ignore_clock_latency -to $synchronizer_inputs
set_false_path -hold -to $synchronizer_inputs

# The front end holds write flag, address and write data from before the
# request rises until the acknowledge falls, and clk reads them only after the
# synchronized request.
set held_request [get_cells {*u_reg_front*request_write* *u_reg_front*request_addr* *u_reg_front*request_wdata*}]
set_max_delay 889 -ignore_clock_latency -from $held_request -to [get_clocks clk]
set_false_path -hold -from $held_request -to [get_clocks clk]

# Read data is loaded in clk with the acknowledge and held until the next
# transfer, and reg_clk samples it only after the synchronized acknowledge.
set held_read [get_cells {*u_reg_block*read_data*}]
set_max_delay 889 -ignore_clock_latency -from $held_read -to [get_clocks reg_clk]
set_false_path -hold -from $held_read -to [get_clocks reg_clk]
