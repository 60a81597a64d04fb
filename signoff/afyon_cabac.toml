# Afyon-CABAC top level
# Both revisions: the base, and the refit with -D revision=refit
include = ["signoff/afyon_cabac.limits.toml", "signoff/afyon_cabac.common.toml", "signoff/afyon_cabac.$revision.toml"]
design = "design.json"

[vars]
revision = "base"
