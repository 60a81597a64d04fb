# Lane partition, functional mode

source /opt/signoff/sdc.tcl

# Core clock
create_clock -name clk -period 833 [get_ports clk]
set_clock_uncertainty -setup 29 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Hold scan off
# Scan shift is timed in its own mode, so function mode fixes the enable.
set_case_analysis 0 [get_ports scan_en]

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
#
# Every spine hop starts at a flop in one lane, or in the centre logic of the
# top, and ends at a flop in the next lane within one cycle. The pin plan puts
# a lane's outputs on the far half of its edge from the neighbour's inputs,
# so the wire of a hop is up to 90 um (84 um on the forward spine). Of the
# 833 ps, 29 ps go to setup uncertainty, 120 ps to the skew between the two
# partitions' clock trees and 40 ps to that wire, which leaves 644 ps inside
# the two partitions. An output comes straight from a flop and keeps 270 ps,
# and an input, which may pass the enable logic of a skid buffer or queue,
# gets the other 374 ps. A budget is the time outside the port, so an input
# has 833 - 29 - 374 = 430 ps and an output 833 - 29 - 270 = 534 ps, which
# cover the neighbour's 270 or 374 ps, the wire and the skew. The strap, the
# reset stage, the register file links and the scan segments are treated as
# spine hops too.
set outside [at_mean_arrival clk]

# Forward spine
set_input_delay {*}$outside -max 430 [get_ports {fwd_in_valid fwd_in_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {fwd_in_valid fwd_in_data[*]}]
set_output_delay {*}$outside -max 534 [get_ports {fwd_out_valid fwd_out_data[*] credit}]
set_output_delay {*}$outside -min 0 [get_ports {fwd_out_valid fwd_out_data[*] credit}]

# Return spine
set_input_delay {*}$outside -max 430 [get_ports {ret_in_valid ret_in_data[*] ret_out_ready}]
set_input_delay {*}$outside -min 0 [get_ports {ret_in_valid ret_in_data[*] ret_out_ready}]
set_output_delay {*}$outside -max 534 [get_ports {ret_out_valid ret_out_data[*] ret_in_ready}]
set_output_delay {*}$outside -min 0 [get_ports {ret_out_valid ret_out_data[*] ret_in_ready}]

# Commit spine
set_input_delay {*}$outside -max 430 [get_ports {cmt_in_valid cmt_in_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {cmt_in_valid cmt_in_data[*]}]
set_output_delay {*}$outside -max 534 [get_ports {cmt_out_valid cmt_out_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {cmt_out_valid cmt_out_data[*]}]

# Reset, strap and register file links
set_input_delay {*}$outside -max 430 [get_ports {rst_n lane_id[*] release_all}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n lane_id[*] release_all}]
set_output_delay {*}$outside -max 534 [get_ports {hold_used[*] cmt_dropped}]
set_output_delay {*}$outside -min 0 [get_ports {hold_used[*] cmt_dropped}]

# Scan segments
set_input_delay {*}$outside -max 430 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 534 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
