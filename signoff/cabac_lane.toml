# Afyon-CABAC lane partition
include = "signoff/cabac_lane.limits.toml"
design = "designs/cabac_lane.json"

# Give the mutant analysis twice the default time
# Mutant 27 (the init word's load enable held at 1) changes only reads that
# no output uses. Run 38 set it aside, and run 39's release run, on a
# loaded machine, ended the analysis undecided and kept it as a survivor
# (25 of 30 caught against the bar of 85%).
patience = 2

[files]
synth = "build/cabac_lane/synth/cabac_lane.v"
def = "build/cabac_lane/final/cabac_lane.def"
gds = "build/cabac_lane/final/cabac_lane.gds"

# Port budgets
# Each spine hop gives an output 270 ps and an input 374 ps inside the lane,
# as the lane's functional constraints derive, and the tester takes 40% of
# the shift period outside.
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.430]
output_ns = [0.0, 0.534]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/cabac_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cabac_lane.shift.sdc"]

# SRAMs, simulated by the project's own model
[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

# Scan chains
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for a scan flop and stitches the 16 chain segments after global placement; the RTL ties scan_out low"
