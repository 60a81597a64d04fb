# Afyon-CABAC top level, refit revision
name = "afyon_cabac-refit"

[files]
synth = "build/afyon_cabac/synth/afyon_cabac.v"
def = "build/afyon_cabac_refit/final/afyon_cabac.def"
gds = "build/afyon_cabac_refit/final/afyon_cabac.gds"

# The refit lays out the base's netlist again on the die without the strip
[frozen]
start = "build/afyon_cabac/final/afyon_cabac.def"
keep = ["logic", "pin_order"]
reason = "the RTL and the synthesized netlist are frozen; the refit may only resize, buffer and place anew, and the south pins move with the edge in their order"

# Refit targets
# The strip takes 5% of the height, so the refit's die may hold at most 95%
# of the base's 197,027.9 um2.
[[goal]]
figure = "die_area_um2"
max = 187177
