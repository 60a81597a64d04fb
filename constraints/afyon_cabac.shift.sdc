# Afyon-CABAC top, scan shift mode

source /opt/signoff/sdc.tcl

# Tester clocks
# Both clocks come from the tester at 100 MHz, in phase, and are timed
# together, so chain 15 can pass from the clk flops to the clk_reg flops.
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 29 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
create_clock -name clk_reg -period 10000 [get_ports clk_reg]
set_clock_uncertainty -setup 29 [get_clocks clk_reg]
set_clock_uncertainty -hold 8 [get_clocks clk_reg]

# Hold scan on
# Every flop shifts and every clock gate is open in this mode.
set_case_analysis 1 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets
# The tester drives and samples every port with 40% of the 10 ns period
# outside the block.
set core_outside [at_mean_arrival clk]
set port_outside [at_mean_arrival clk_reg]

# Scan chains
set_input_delay {*}$core_outside -max 4000 [get_ports {scan_in[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_outside -max 4000 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]

# Chain 15 ends on the clk_reg flops, so its output counts on that clock
set_output_delay {*}$port_outside -max 4000 [get_ports {scan_out[15]}]
set_output_delay {*}$port_outside -min 0 [get_ports {scan_out[15]}]

# Candidate, result and commit ports
set_input_delay {*}$core_outside -max 4000 [get_ports {cand_valid cand_data[*] res_ready cmt_valid cmt_data[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {cand_valid cand_data[*] res_ready cmt_valid cmt_data[*]}]
set_output_delay {*}$core_outside -max 4000 [get_ports {cand_ready res_valid res_data[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {cand_ready res_valid res_data[*]}]

# Register port
set_input_delay {*}$port_outside -max 4000 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$port_outside -min 0 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$port_outside -max 4000 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$port_outside -min 0 [get_ports {reg_ack reg_rdata[*]}]

# Asynchronous resets
# The reset pins stay asynchronous during shift. Each feeds only the first
# stage of its own synchronizer, so it is bounded instead of timed and gets
# no hold check.

# Bound the core reset into its synchronizer
set_max_delay 833 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Bound the register port reset into its synchronizer
set_max_delay 833 -ignore_clock_latency -from [get_ports rst_reg_n]
set_false_path -hold -from [get_ports rst_reg_n]

# Register port crossings
# With scan_en at 1 every flop captures SI, so a functional path from one
# clock's registers into a D pin of the other clock's registers captures
# nothing. The clocks' trees differ by about 500 ps, which such a path would
# have to make up in hold buffers. These paths keep the bound of function
# mode and get no hold check. Chain 15 passes from clk to clk_reg through its
# lockup latch into an SI pin, which stays timed.
set clk_data_pins {}
foreach pin [get_pins -of_objects [all_registers -clock clk -edge_triggered]] {
    if {[string match */D [get_full_name $pin]]} {
        lappend clk_data_pins $pin
    }
}
set clk_reg_data_pins {}
foreach pin [get_pins -of_objects [all_registers -clock clk_reg -edge_triggered]] {
    if {[string match */D [get_full_name $pin]]} {
        lappend clk_reg_data_pins $pin
    }
}

# Bound the functional paths from clk_reg into clk
set_max_delay 833 -ignore_clock_latency -from [get_clocks clk_reg] -to $clk_data_pins
set_false_path -hold -from [get_clocks clk_reg] -to $clk_data_pins

# Bound the functional paths from clk into clk_reg
set_max_delay 833 -ignore_clock_latency -from [get_clocks clk] -to $clk_reg_data_pins
set_false_path -hold -from [get_clocks clk] -to $clk_reg_data_pins
