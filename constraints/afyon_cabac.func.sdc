# Afyon-CABAC top, functional mode

source /opt/signoff/sdc.tcl

# Core clock
create_clock -name clk -period 833 [get_ports clk]
set_clock_uncertainty -setup 29 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Register port clock
create_clock -name clk_reg -period 5000 [get_ports clk_reg]
set_clock_uncertainty -setup 29 [get_clocks clk_reg]
set_clock_uncertainty -hold 8 [get_clocks clk_reg]

# Hold scan off
# Scan shift is timed in its own mode, so function mode fixes the enable.
set_case_analysis 0 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets from the mean clock arrival
# The core ports keep the specification's share of the period, because the
# neighbouring blocks run on the same clock: candidate 45.168% (376.25 ps),
# counts 39.916% (332.5 ps) and commit 52.521% (437.5 ps).
set core_outside [at_mean_arrival clk]
set port_outside [at_mean_arrival clk_reg]

# Candidate port, north edge
set_input_delay {*}$core_outside -max 376.25 [get_ports {cand_valid cand_data[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {cand_valid cand_data[*]}]
set_output_delay {*}$core_outside -max 376.25 [get_ports cand_ready]
set_output_delay {*}$core_outside -min 0 [get_ports cand_ready]

# Result port, south edge
set_input_delay {*}$core_outside -max 332.5 [get_ports res_ready]
set_input_delay {*}$core_outside -min 0 [get_ports res_ready]
set_output_delay {*}$core_outside -max 332.5 [get_ports {res_valid res_data[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {res_valid res_data[*]}]

# Commit port, south edge
set_input_delay {*}$core_outside -max 437.5 [get_ports {cmt_valid cmt_data[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {cmt_valid cmt_data[*]}]

# Scan ports
# The chains carry nothing while scan_en is 0. Their ends keep the shift
# mode's share of 40% of the period outside the block, so that they stay
# timed.
set_input_delay {*}$core_outside -max 333.2 [get_ports {scan_in[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_outside -max 333.2 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]

# Chain 15 ends on the clk_reg flops, so its output counts on that clock
set_output_delay {*}$port_outside -max 333.2 [get_ports {scan_out[15]}]
set_output_delay {*}$port_outside -min 0 [get_ports {scan_out[15]}]

# Register port, west edge
set_input_delay {*}$port_outside -max 2000 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$port_outside -min 0 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$port_outside -max 2000 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$port_outside -min 0 [get_ports {reg_ack reg_rdata[*]}]

# Asynchronous resets
# Each reset pin feeds only the first stage of its own synchronizer, and has
# no clock, so it is bounded instead of timed and gets no hold check.

# Bound the core reset into its synchronizer
set_max_delay 833 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Bound the register port reset into its synchronizer
set_max_delay 833 -ignore_clock_latency -from [get_ports rst_reg_n]
set_false_path -hold -from [get_ports rst_reg_n]

# Register port crossing, clk_reg to clk
# The clocks are asynchronous, so every crossing path is bounded to one core
# cycle instead of timed, and gets no hold check.

# Bound the synchronized register port reset into its clk synchronizer
set_max_delay 833 -ignore_clock_latency \
    -from [get_cells {u_port_reset_sync.stage2*}] \
    -to [get_cells {u_reg_cdc.u_port_alive_sync.stage1*}]
set_false_path -hold \
    -from [get_cells {u_port_reset_sync.stage2*}] \
    -to [get_cells {u_reg_cdc.u_port_alive_sync.stage1*}]

# Bound the request level into its clk synchronizer
set_max_delay 833 -ignore_clock_latency \
    -from [get_cells {u_reg_cdc.req_level*}] \
    -to [get_cells {u_reg_cdc.u_req_sync.stage1*}]
set_false_path -hold \
    -from [get_cells {u_reg_cdc.req_level*}] \
    -to [get_cells {u_reg_cdc.u_req_sync.stage1*}]

# Bound the held access fields into every clk register that reads them
# They are stable from before the request level rises until the acknowledge
# has come back.
set_max_delay 833 -ignore_clock_latency \
    -from [get_cells {u_reg_cdc.held_we* u_reg_cdc.held_addr* u_reg_cdc.held_wdata*}] \
    -to [get_clocks clk]
set_false_path -hold \
    -from [get_cells {u_reg_cdc.held_we* u_reg_cdc.held_addr* u_reg_cdc.held_wdata*}] \
    -to [get_clocks clk]

# Register port crossing, clk to clk_reg

# Bound the acknowledge level into its clk_reg synchronizer
set_max_delay 833 -ignore_clock_latency \
    -from [get_cells {u_reg_cdc.ack_level*}] \
    -to [get_cells {u_reg_cdc.u_ack_sync.stage1*}]
set_false_path -hold \
    -from [get_cells {u_reg_cdc.ack_level*}] \
    -to [get_cells {u_reg_cdc.u_ack_sync.stage1*}]

# Bound the held read data into the clk_reg read data register
# It is stable from before the acknowledge level rises until the next
# request.
set_max_delay 833 -ignore_clock_latency \
    -from [get_cells {u_reg_cdc.held_rdata*}] \
    -to [get_cells {u_reg_cdc.rdata_q*}]
set_false_path -hold \
    -from [get_cells {u_reg_cdc.held_rdata*}] \
    -to [get_cells {u_reg_cdc.rdata_q*}]

# Scan lockup latch of chain 15, clk to clk_reg
# The latch passes the last clk flop's scan data to the first clk_reg flop of
# chain 15. That path carries data only in shift mode, where both clocks are
# one tester clock and the shift constraints time it. In function mode the
# scan input it feeds is deselected and the clocks are asynchronous, so it is
# bounded like the other crossings and gets no hold check. The latch exists
# only after scan stitching.
set scan_lockups [get_cells -quiet {scan_lockup_*}]
if {[llength $scan_lockups]} {
    # Bound the lockup latch into clk_reg
    set_max_delay 833 -ignore_clock_latency -from $scan_lockups -to [get_clocks clk_reg]
    set_false_path -hold -from $scan_lockups -to [get_clocks clk_reg]
}
