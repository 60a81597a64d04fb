# Afyon-CABAC top level, base revision with the read-clear ECO
include = ["signoff/afyon_cabac.limits.toml", "signoff/afyon_cabac.common.toml"]
name = "afyon_cabac-base_eco"
design = "designs/afyon_cabac_eco.json"

[files]
synth = "build/eco/synth/afyon_cabac.v"
def = "build/afyon_cabac_eco/final/afyon_cabac.def"
gds = "build/afyon_cabac_eco/final/afyon_cabac.gds"

# Metal-only change on the base's signed-off layout
# The patch takes spare cells and routes its nets on M2 to M4, so every cell,
# the fill, the pins, the outline and the clock tree stay, and so do the
# layers that the patch's nets don't reach.
[frozen]
start = "build/afyon_cabac/final/afyon_cabac.def"
keep = ["base_layers", "pins", "outline", "clock_tree"]
layers = ["M6", "M7", "V5", "V6"]
reason = "the read-clear counters are a metal-only ECO on spare cells placed in the base layers of release 1.2"

# ECO targets
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
