# Afyon-CABAC top level, base revision
[files]
synth = "build/afyon_cabac/synth/afyon_cabac.v"
def = "build/afyon_cabac/final/afyon_cabac.def"
gds = "build/afyon_cabac/final/afyon_cabac.gds"
