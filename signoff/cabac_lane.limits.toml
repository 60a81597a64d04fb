# Afyon-CABAC lane partition: the specification's limits
kind = "block"
kit = "asap7"

# planned 33,500 cells with four coder copies; the ceiling is twice that
cells = 67000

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

# 2.0% of the 3% static drop belongs to the partition, 1.0% to the top
[limits]
ir_drop_pct = 2.0

# partitions route on M1 to M5
[routing]
top_layer = "M5"
top_supply_layer = "M5"

# static drop judged at the slow corner, where the targets stand; each SRAM taken at 2.0 mW
[power]
corner = "SS"
macro_mw.fakeram_256x128 = 2.0

# outline at 60% starting utilization: 7,036 um2 of cells and 2,809 um2 of SRAMs
# in a 16,408 um2 core, die 135.864 x 122.850 um
[[goal]]
figure = "die_area_um2"
max = 16700

# power as energy per core cycle, so that it holds at either speed grade:
# release 1.1's goal at 952 ps (the lane's logic, all but its two SRAMs, at
# most 7.0 mW on the workload at SS) times 0.952 ns; 8.0 mW at 833 ps
[[goal]]
figure = "logic_energy_pj"
value = "(power_mw - macro_power_mw) * period_ns"
max = 6.664
