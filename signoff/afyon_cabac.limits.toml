# Afyon-CABAC top level: the specification's limits
kind = "block"
kit = "asap7"

# planned 12,000 cells of its own, the eight lanes aside; the ceiling is twice that
cells = 24000

# every crossing and asynchronous input within one core clock period
[timing]
max_delay_ns = 0.833

# core clock: 1.2 GHz in function (release 1.3's speed grade, 1.05 GHz and
# 952 ps before it), 100 MHz in scan shift
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.029]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.029]

# register port clock: 200 MHz, asynchronous to the core; 100 MHz in scan shift
[[timing.clock]]
name = "clk_reg"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.029]

[[timing.clock]]
name = "clk_reg"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.029]

# drive and load at every port, clocks included
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# core port budgets as shares of the core period, which are the
# specification's 430, 380 and 500 ps at 952 ps; at the 1.2 GHz grade the
# neighbouring blocks run on the same clock and keep the same shares
# (376.25, 332.5 and 437.5 ps at 833 ps)

# candidate bus from the mode-decision block, north edge
[[timing.port]]
name = "cand_*"
modes = ["func"]
input_pct = [0.0, 45.168]
output_pct = [0.0, 45.168]

# counts out to the RD cost block, south edge
[[timing.port]]
name = "res_*"
modes = ["func"]
input_pct = [0.0, 39.916]
output_pct = [0.0, 39.916]

# commit in from the RD cost block, south edge
[[timing.port]]
name = "cmt_*"
modes = ["func"]
input_pct = [0.0, 52.521]

# register port, west edge, on clk_reg
[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# scan chains at 100 MHz: 40% of the shift period outside the block
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 4.0]

# the top's share of the 3% static drop
[limits]
ir_drop_pct = 1.0

# static drop judged at the slow corner, where the targets stand
[power]
corner = "SS"

# top routes on M1 to M7
[routing]
top_layer = "M7"
top_supply_layer = "M7"

# lane throughput: one batch every 12 cycles, from the bench's workload run
[[goal]]
figure = "bench_batch_cycles"
max = 12

# accept-to-counts latency without contention
[[goal]]
figure = "bench_latency_cycles"
max = 21

# outline from the lanes at 60%: eight lane dies in a row with 8.04 um channels,
# the north and south bands and the south strip, 1,173.204 x 167.940 um
[[goal]]
figure = "die_area_um2"
max = 197100

# power as energy per core cycle, so that it holds at either speed grade:
# release 1.1's goals at 952 ps (the top's own logic at most 5.4 mW, the
# whole block, eight lanes included, at most 141.0 mW on the workload at SS)
# times 0.952 ns; 6.17 mW and 161.1 mW at 833 ps
[[goal]]
figure = "logic_energy_pj"
value = "(power_mw - macro_power_mw) * period_ns"
max = 5.141

[[goal]]
figure = "energy_pj"
value = "power_mw * period_ns"
max = 134.23
