# Afyon-CABAC top level, settings of every revision

# Port budgets beside the specification's
# The scan ports keep 40% of the core period outside the block in function
# mode too (333.2 ps at 833 ps), and the tester takes 40% of the shift period
# at every other port. The figure is absolute, because scan_out[15] is timed
# on clk_reg, whose period a share would be taken of.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.3332]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.3332]

[[timing.port]]
name = "cand_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "res_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "cmt_*"
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/afyon_cabac.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/afyon_cabac.shift.sdc"]

# SRAMs inside the lanes, simulated by the project's own model
[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

# Lane partitions, from the lane's routed layout
[[macro]]
name = "cabac_lane"
lef = "build/cabac_lane/abstract/cabac_lane.lef"
gds = "build/cabac_lane/final/cabac_lane.gds"
lib = { slow = "build/cabac_lane/abstract/cabac_lane_SS.lib", typical = "build/cabac_lane/abstract/cabac_lane_TT.lib", fast = "build/cabac_lane/abstract/cabac_lane_FF.lib" }

# Netlist structure
[[allow]]
what = "latch"
names = ["scan_lockup_15"]
reason = "lockup latch of chain 15, added at stitching between the clk flops of the chain and its clk_reg tail, so that the hand-over holds across the two clock trees in shift"

[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]", "reg_wdata[8]", "reg_wdata[9]", "reg_wdata[10]", "reg_wdata[11]", "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]"]
reason = "the register map takes word addresses and has no writable field in bits 23 to 8, as the interface's register map states"

# Scan chains
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for a scan flop and stitches the top's own flops into the tail of each chain after global placement, between the last lane's scan_out pin and the scan_out port, so only the scan_out ports are rewired and every lane pin keeps the driver of the RTL"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "core reset pin, asynchronous, synchronized by u_core_reset_sync in the clk domain"

[[crossing]]
scheme = "reset"
from = ["rst_reg_n"]
modes = ["func"]
reason = "register port reset pin, asynchronous, synchronized by u_port_reset_sync in the clk_reg domain"

# Register port crossing
[[crossing]]
scheme = "synchroniser"
from = ["u_port_reset_sync.stage2*", "u_reg_cdc.req_level*", "u_reg_cdc.ack_level*"]
reason = "the synchronized register port reset and the four-phase request level cross into clk, the acknowledge level back into clk_reg, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_reg_cdc.held_we*", "u_reg_cdc.held_addr*", "u_reg_cdc.held_wdata*", "u_reg_cdc.held_rdata*"]
reason = "held access fields and read data, stable while the synchronized request or acknowledge level that enables their readers is high"
