# Lane partition, scan shift mode

source /opt/signoff/sdc.tcl

# Tester clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 29 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Hold scan on
# Every flop shifts and every clock gate is open in this mode.
set_case_analysis 1 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Derate the SRAMs twice as much
# Their only Liberty view is typical, so it is stretched to stand for the
# slow and fast corners.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# Drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets
# The tester drives and samples every port with 40% of the 10 ns period
# outside the block, the scan segments and the idle spine ports alike.
set outside [at_mean_arrival clk]

# Scan segments
set_input_delay {*}$outside -max 4000 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 4000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# Spine and register file links
set_input_delay {*}$outside -max 4000 [get_ports {rst_n lane_id[*] release_all fwd_in_valid fwd_in_data[*] ret_in_valid ret_in_data[*] ret_out_ready cmt_in_valid cmt_in_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n lane_id[*] release_all fwd_in_valid fwd_in_data[*] ret_in_valid ret_in_data[*] ret_out_ready cmt_in_valid cmt_in_data[*]}]
set_output_delay {*}$outside -max 4000 [get_ports {fwd_out_valid fwd_out_data[*] credit ret_out_valid ret_out_data[*] ret_in_ready cmt_out_valid cmt_out_data[*] hold_used[*] cmt_dropped}]
set_output_delay {*}$outside -min 0 [get_ports {fwd_out_valid fwd_out_data[*] credit ret_out_valid ret_out_data[*] ret_in_ready cmt_out_valid cmt_out_data[*] hold_used[*] cmt_dropped}]
